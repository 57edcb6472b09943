Runs 022 and 023: release 1.4
=============================

Release 1.4 is release 1.3's function at a core clock of 150 MHz, from run 020's RTL, floorplans and
layout scripts. Run 022 is the release run ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a
clean checkout of ``5a5aa89`` (run 020's layouts with the top's 50 spare clusters). It signed off
both levels with the release bars and passed every own check, and then stopped at the views check.
Run 023 is the same command from a clean checkout of ``3e0ac5c``, after the changes below, and makes
release 1.4.

.. code-block:: text

   run 022 (5a5aa89)
   SIGNOFF PASS bbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   LATENCY 18 core cycles, 189197 words (17 core periods from the read edge to the write edge)
   PASS stream identity: 0 of 48 checks failed          (6.65 ns, then 7.272 ns)
     CHECK func slow worst setup slack (ns)              0.108  limit >=0      PASS
     CHECK func fast worst hold slack (ns)               0.040  limit >=0      PASS
   FAIL reg_wdata[0] hold: negative slack -0.081815 ns
   VIEWS CHECK FAIL (1 of the checks)

Make stopped at the views check, so run 022 did not reach the spare-list test, the footprint check
and its self-test, the spare reach or the corner power. Its only failure is the wrapper's case
below.

The views check's register-port case
------------------------------------

The wrapper clocks a chip flop at the ``reg_clk`` pin, with no tree, and times it into
``reg_wdata[0]`` through the top's slow Liberty view. The sign-off instead counts the port's minimum
delay of 0.1 ns from the mean arrival at the port registers, the reference register
``held_wdata[16]``, as the interface specifies.

.. list-table:: ``reg_wdata[0]`` hold at the slow corner (ns)
   :header-rows: 1

   * - Item
     - Run 022
     - Run 023
   * - View: hold arc at the pin, data slew, clock slew
     - 0.3541 (fall), 0.132, 0
     - -0.4513 (rise), 0.154, 0
   * - Wrapper: chip flop clock to output, hold uncertainty
     - 0.3222, 0.05
     - 0.3290, 0.05
   * - Wrapper: slack
     - -0.0818
     - +0.7303
   * - Sign-off: reference register's clock (early), plus 0.1
     - 0.8517 + 0.1
     - 0.8618 + 0.1
   * - Sign-off: data at ``held_wdata[0]/D``
     - 1.2199 (input buffer 0.216)
     - 2.0669 (two delay cells 0.860)
   * - Sign-off: capture clock (late), uncertainty, hold
     - 0.9503, 0.05, -0.2630
     - 0.9588, 0.05, -0.2379
   * - Sign-off: slack
     - +0.4826
     - +1.2960

Both describe the layout. Timed from the edge at the clock pin, with the sign-off's parasitics and
derates of 0.95 and 1.05, run 022's layout wants data to stay 0.47 ns after the edge (0.41 ns
without derates), against the view's 0.35 + 0.05. The view is therefore not pessimistic, and it uses
the late capture clock as hold should. The two cases assume different chips: the sign-off a chip
whose launching flop is balanced against the block's port registers, the wrapper one whose flop sits
at the pin. With the reference 0.85 ns after the pin, the wrapper's flop launches that much earlier.

What changed is the top's register-clock tree. In release 1.3 the register port's clock gate hung on
the ``reg_clk`` net, and ``held_wdata[0]`` was clocked 0.67 ns after the pin (layout extraction).
The 150 MHz top put a root buffer and a leaf buffer ahead of the gate, which made it 0.93 ns. The
view's arc rose from 0.20 to 0.35 ns, and the wrapper's slack fell from +0.02 to -0.08 ns.

The fix is in the top's layout. Its constraints time the register inputs' minimum delay of 0.1 ns
from the edge at the ``reg_clk`` pin rather than from the reference (the sign-off keeps the
interface's budget), so repair adds delay there. The 50 inputs take 66 more cells, mostly
``sg13g2_dlygate4sd*``, with 38.7 ns of setup slack left at the slow corner through the view. Timed
on run 022's layout with the wrapper flop's 0.32 ns as input delay from the pin, and the sign-off's
derates, every register input but ``reg_req`` had failed hold at slow, by 0.02 to 0.35 ns
(``reg_wdata[0]`` by 0.15 ns), so the case was no outlier. The sample port's inputs fail the same
case by up to 0.44 ns. Their budgets keep counting from the reference edge, as the interface
specifies, and no check places a flop at the ``sample_clk`` pin.

The ``scan_en`` case on the 36-cluster top
------------------------------------------

On the top with 36 spare clusters the port check failed on ``scan_en`` in the shift mode at slow:
18.7970 ns through the views against 18.8265 ns in the sign-off. That top was laid out again from
run 022's scripts with 36 clusters, signed off for timing and checked the same way. ``scan_en`` is
timed against the core clock but also reaches registers of the sample and register clocks, and on
the 36-cluster top the port's worst slack lay at a sample register (``u_kick_fifo.kick_data[32]``).
The plain SDC counts every budget from the clock pins, and the sign-off's drivers put the sample and
register clock pins 28 and 36 ps after the core clock pin, which the views lost. On the 50-cluster
top the same arcs were 19 and 34 ps pessimistic, but the port's worst slack lay at
``u_lane3/scan_en`` on the core clock, where the views agree, so the check passed only because the
cells had moved.

The plain SDC now gives each clock its early arrival at the pin as source latency
(``scripts/handoff_timing.tcl``), which cancels within one clock.

.. list-table:: ``scan_en`` setup slack at slow in the shift mode, worst per capture clock (ns)
   :header-rows: 1

   * - Top, capture clock
     - Sign-off
     - Views, budgets from the pins
     - Views, with source latency
   * - 36 clusters, core
     - 19.2115
     - 19.2111
     - 19.2111
   * - 36 clusters, sample
     - 18.8265
     - 18.7970
     - 18.8249
   * - 36 clusters, register
     - 23.0809
     - 23.0436
     - 23.0797
   * - run 022, core
     - 18.8876
     - 18.8881
     -
   * - run 022, sample
     - 19.4460
     - 19.4270
     -
   * - run 022, register
     - 23.8824
     - 23.8483
     -
   * - run 023, core
     - 18.9183
     -
     - 18.9187
   * - run 023, sample
     - 19.4772
     -
     - 19.4792
   * - run 023, register
     - 23.5578
     -
     - 23.5603

With the change the 36-cluster top passes all eight port checks, ``scan_en`` by 1.6 ps. The check
still compares each port's worst slack only, so a port timed against several clocks can hide an
error on its other clocks. ``scan_en`` in the shift mode is the only such port.

The scan-enable string
----------------------

"Antares-BBF specification", section "Scan enable", derives what hold asks of ``scan_en``: at most
17 ps at the fast corner and 69 ps at the slow one, at the top's core registers. The enable's 615
buffers and inverters hold no hold buffer. They are the placement's timing-driven rebuffering (482
``rebuffer`` cells) and the fanout repair (132), a tree for 2,593 pins that is strung across the die
because the enable's setup is left free in the layout.

Two trial layouts timed ``scan_en`` against one core period to the core registers and the lanes:
trial A with the flow's constraints alone, trial B with the net also kept out of the placer's
rebuffering. Both ran from run 022's scripts with the register-port change, and both are timed with
the sign-off's parasitics and constraints.

.. list-table:: ``scan_en`` before and after (sign-off parasitics, ``scripts/scan_enable_paths.tcl``)
   :header-rows: 1

   * - Layout
     - Cells
     - Longest path
     - Shift setup, slow / fast
     - Shift hold, fast / slow
     - Top's functional setup / hold
   * - run 022
     - 540
     - 25 cells, 9.1 ns
     - +18.888 / +25.634
     - +0.473 / +1.325
     - +0.511 / +0.075
   * - trial A
     - 630
     - 16 cells, 4.4 ns
     - +23.507 / +27.354
     - +0.328 / +0.711
     - +0.135 / +0.047
   * - trial B
     - 553
     - 13 cells, 4.0 ns
     - +23.142 / +27.098
     - +0.359 / +0.821
     - +0.037 / +0.075
   * - run 023
     - 615
     - 25 cells, 9.2 ns
     - +18.918 / +25.651
     - +0.535 / +1.504
     - +0.541 / +0.096

The hold figures agree with the string: it holds no delay for hold, and hold needs none. A shorter
tree saved no cells and cost up to 0.5 ns of the top's functional setup slack, so the string stays
and the layout leaves the enable's setup free.

New tests
---------

``make reset-spread`` simulates a core reset of minimum length (160 ns) in mid-stream whose core and
flush synchronizers release one core cycle apart, in both orders and together, at 6.65 and 7.272 ns
("Antares-BBF specification", section "Reset release spread"). All six runs pass 72 checks: no kick
of a word dealt before the reset, dealing resumes at the first marker with all lanes ready, 18 core
cycles of latency afterwards, no silent drop and no unknown output. Its self-test runs five bad
inputs, each of which must fail its own check in every run. With the kick FIFO's read side reset by
the ``sample_rst_n`` pin instead of the synchronized reset, for example, the check fails with::

   FAIL 6.65 ns core_first no stale kick: 2 kick words after the assertion with no word dealt since the release
   RESET SPREAD FAIL: 6.65 ns none no stale kick: ...

``make capture-restart`` writes ``CAPTURE_CTRL`` one core cycle before, in and after the cycle in
which a single capture writes entry 255, with 3 and with 1, and reads the restart pulse inside the
register decoder (48 checks pass). Its self-test runs two mutated copies of the decoder. With the
restart sent on every write of 1, the write in the completing cycle sends a pulse::

   FAIL write of 3 in the cycle of entry 255: capture_restart: pulse in cycles A+1 C+1 (expected A+1)

and with the stop winning over the write, the capture stays stopped::

   FAIL write of 1 in the cycle of entry 255: single and enable: single, enable in C+0 11 (expected 11) C+1 00 (expected 01) C+2 00 (expected 01)

Both tests run in ``make signoff`` and in CI.

Run 023
-------

Run 023 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout of ``3e0ac5c``,
with the lock compared and the figures held against ``runs/signoff.csv``. It ran for 33 minutes and
passed every step. The lane's layout is bit for bit run 020's and run 022's, and the top's database
is that of the working build from which its figures were recorded.

.. code-block:: text

   figures: ... power_mw=40.894 period_ns=6.65 setup_slack_ns=0.1095 hold_slack_ns=0.048217
   SIGNOFF PASS bbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=183.29 period_ns=6.65 setup_slack_ns=0.54128 hold_slack_ns=0.096413
   SIGNOFF PASS bbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   LATENCY 18 core cycles, 189197 words (17 core periods from the read edge to the write edge)
   LATENCY 18 core cycles, 187187 words (17 core periods from the read edge to the write edge)
   PASS stream identity: 0 of 48 checks failed          (6.65 ns, then 7.272 ns)
   RESET SPREAD PASS: 6 runs (6.65 and 7.272 ns, orders none, core_first, flush_first), every check passed
   RESET SPREAD SELF-TEST PASS: 5 bad inputs, each fails its own check in every run
     CHECK func slow worst setup slack (ns)              0.108  limit >=0      PASS
     CHECK func fast worst hold slack (ns)               0.040  limit >=0      PASS
     CHECK slow core_clk insertion (ns)                  2.672  limit <=5.1    PASS
     CHECK slow core_clk skew, all core flops (ns)       0.308  limit <=0.7    PASS
     CHECK shift slow worst setup slack (ns)             0.903  limit >=0      PASS
   BOUNDARY CHECK PASS
   CAPTURE RESTART PASS (48 passed, 0 failed)
   CAPTURE RESTART SELF-TEST PASS
   VIEWS CHECK PASS
   PORT CHECK PASS (bbf_top shift slow max)             compared 224 ports, largest difference 0.0092 ns
   views-check passed
   SPARE LIST TEST PASS
   FOOTPRINT SELF-TEST PASS
   CORNER POWER PASS, figures in build/corner_power/corner_power.tsv

.. list-table:: Run 023 against run 020 and release 1.3 (slow corner unless named)
   :header-rows: 1

   * - Figure
     - Run 023
     - Run 020
     - Release 1.3 (run 018)
   * - Setup slack, lane, top, flat (ns)
     - +0.110, +0.541, +0.108
     - +0.110, +0.511, +0.086
     - +0.427, +0.615, +0.421
   * - Hold slack at fast, lane, top, flat (ns)
     - +0.048, +0.096, +0.040
     - +0.048, +0.075, +0.040
     - +0.022, +0.014, +0.018
   * - Power, typical, slow, fast (mW)
     - 183.29, 153.33, 228.45
     - 183.38, -, -
     - 179.57, 150.62, 224.13
   * - Insertion and skew, all core flops (ns)
     - 2.67 and 0.31
     - 2.50 and 0.35 (36-cluster top)
     - 2.02 and 0.31
   * - Top's worst share at the lane pins (ns)
     - +0.206, kick return from lane 3
     - met
     - +0.137
   * - Spare reach, top (um)
     - 276 to 285
     - 276 to 285
     - 284 to 304

The ``make corner-power`` table of run 023 (mW, internal, switching, leakage, total):

.. code-block:: text

   bbf_lane   typ      31.6249     9.2507     0.0188    40.8944
   bbf_top    typ      12.5893     7.0914     0.0314    19.7121
   block      slow    116.5987    36.6112     0.1220   153.3319
   block      typ     139.0888    44.0942     0.1067   183.2896
   block      fast    175.7689    52.3200     0.3649   228.4538

At 137.5 MHz, from 7.272 ns activity on the same layouts (a copy of the project with the core period
of design.json and the lane's design file set to 7.272 ns, sign-off ``parasitics`` and ``power``
alone), the lane draws 40.217 mW and the top's own cells 18.93 mW, so the block 179.80 mW.

``make correlation`` on run 023's build passes on both levels at both corners. The top's clock
arrivals read +15.6 ps late at slow and +17.9 ps at fast against 20 ps (run 020's top: +21.3 ps
at slow), and the lane's -9.0 and -3.3 ps.

.. code-block:: text

   bbf_top  slow  func  2556  +15.6  29.1  u_kick_fifo.u_wr_gray_sync.q[0]$_DFF_PP0_/CLK  0.541  0.541  -0.7 ...  ok
   bbf_top  fast  func  2556  +17.9  20.3  u_kick_fifo.kick_data[46]$_DFFE_PP0P_/CLK     3.647  3.648  -1.0 ...  ok
   CORRELATION PASS

.. image:: 020-bbf_lane_routed.png
   :alt: routed lane of runs 020 to 023, 1303 x 741 um, SRAM walls at both ends and the logic between

.. image:: 023-bbf_top_routed.png
   :alt: routed top of run 023, 5796 x 1164 um, four lanes in a row between the north and south bands

Not done or failed
------------------

- The ``freeze`` run of the locked bench fails at 6.667 and 6.66 ns, so the bench never runs at
  exactly 150 MHz.
- Lane mutants 24, 92 and 101 survive (listed in ``signoff/pending``).
- The top's leaf clock nets read about 4% high in the layout's extraction after calibration. The
  correlation passes on release 1.4's top, but with 4.4 ps to spare at slow, and the cause is not
  found.
- The views check compares each port's worst slack only. ``scan_en`` in shift is the one port timed
  against several clocks, and its per-clock agreement above was measured outside the check.
- The 36-cluster top and the two scan-enable trials were built and timed only for the figures
  above, not signed off in full.
- A chip flop at the ``sample_clk`` pin, with no tree, misses hold at the sample inputs by up to
  0.44 ns at slow; the interface's budgets count from the reference edge there.
- The reset-spread check runs on the RTL only, at one reset point, and models only a first stage
  that leaves reset a cycle late. None of its bad inputs fails only because of the spread.
- The capture restart test is a unit test of the register decoder and the capture. A write of 0 in
  the completing cycle is left to the locked bench.
