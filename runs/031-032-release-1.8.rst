Runs 031 and 032: release 1.8
==============================

Release 1.8 mends one fault of the delivered top's RTL: the word that the sample FIFO's read
register loaded at the flush's first edge stayed valid for one more cycle and reached the
distributor's quiet count and drop counter, which the flush keeps. The FIFO's output valid now
takes the flush as its reset (Antares-BBF specification, section "Resets"). The mend changes one
flop of the top, so both tops of the delivered netlist are laid out again.

- Run 031 is the work in the working build: the bench cases on the RTL before and after the mend,
  synthesis of the mended RTL, both tops laid out from the netlist, their sign-off recorded
  (``--record``), the correlation, the power at 137.5 MHz, the kit's extra DRC rules on both tops and
  two probes.
- Run 032 is the release run ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean
  checkout of ``be57996``, in 71 minutes. Make ended without error. The DEFs of the lane, the
  changed strip top and the derivative are the same files as run 031's (md5 ``2726e9fc``,
  ``948a6e8b`` and ``38505d7e``), so run 031's figures on them hold for run 032.

.. code-block:: text

   run 032 (be57996, clean checkout)
   SIGNOFF PASS bbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS bbf_top_eco2: 31 passed; not applicable: frozen, rebuilt, faults
   RESET SKEW PASS: 24 runs in 20 s (20 s simulated), every check passed
   RESET SKEW SELF-TEST PASS: 4 bad inputs, each fails its own check in every listed run
   LATENCY 18 core cycles, 315646 words / 313635 words   (6.65 ns, then 7.272 ns)
   PASS stream identity: 0 of 54 checks failed           (at each period)
     CHECK func slow worst setup slack (ns)        0.108  limit >=0      PASS
     CHECK func fast worst hold slack (ns)         0.040  limit >=0      PASS
     CHECK slow core_clk insertion (ns)            2.752  limit <=5.1    PASS
     CHECK slow core_clk skew, all core flops (ns) 0.499  limit <=0.7    PASS
   BOUNDARY CHECK PASS (worst: lane 2 kick return +0.189 ns at slow)
   VIEWS CHECK PASS (largest difference 7.1 ps), FOOTPRINT PASS, CORNER POWER PASS
   SIGNOFF PASS bbf_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
   (derivative)   CHECK func slow worst setup slack (ns)        0.107  limit >=0      PASS
   (derivative)   CHECK slow core_clk insertion (ns)            2.212  limit <=5.1    PASS
   (derivative)   CHECK slow core_clk skew, all core flops (ns) 0.273  limit <=0.7    PASS
   (derivative) BOUNDARY CHECK PASS (worst: lane 0 kick return +0.090 ns at slow)
   (derivative) VIEWS CHECK PASS (largest difference 5.2 ps), CHANNELS PASS, FOOTPRINT PASS, CORNER POWER PASS
   real 71m8.511s

The lane and release 1.4's top came out with the figures of run 029 (the record check passed on
both).

The fault and the bench cases
-----------------------------

The flush asserts at a core edge since release 1.7, and the sample FIFO took it as a synchronous
condition of its read side. At the flush's first edge the read register loaded a word and kept it
valid until the next edge, while the flush already held the distributor's state. A marker there
met a distributor that was not dealing and not synced, with the lanes ready and the quiet count
full, so ``start`` was 1: the quiet count started again, the word was not dealt, and the new
beam's first marker, ten core cycles later, was dropped. A plain word there was counted in
``DROP_COUNT``.

The bench's ``reset_sample`` run has two new cases. Words stream with a marker every 30 words, so
the distributor stays in SYNC with its quiet count full; ``sample_rst_n`` falls half a core cycle
after the core edge at which the last word's FIFO write reaches the read side's synchronizer, so
that the flush asserts at the edge that loads that word into the read register; a regular beam
follows the release.

.. code-block:: text

   release 1.7 RTL, case (a) first
   BENCH FAIL at 117725.498 ns: word 5816 (turn 1, sent 116736.757 ns, data dc43f85e400c): expected fcb3fbed03640002, got 1 021a04ff0058ff42
   (the kick word of the marker one turn later: the beam's first turn was never dealt)
   release 1.7 RTL, case (b) first
   BENCH FAIL at 119102.937 ns: DROP_COUNT after the case (b), flush as the sample FIFO's read register takes a plain word: read 0003 gave 00000073, expected 00000072
   mended RTL, at 6.65, 6.668 and 7.272 ns
   case (a), flush as the sample FIFO's read register takes a marker: word 5815 lost in the FIFO, dealing resumed at word 5816, 114 words dropped, 4 marker errors
   case (b), flush as the sample FIFO's read register takes a plain word: word 6170 lost in the FIFO, dealing resumed at word 6171, 114 words dropped, 4 marker errors
   BENCH PASS

On the release 1.7 RTL the bench stops at its twelfth error, which case (a) reaches, so case (b)
was seen failing in a copy of the bench with the two cases in the other order; the committed bench
runs (a) then (b).

The reset arrival skew check passes on the mended RTL. Its self-test's mutant with the flush
asserted asynchronously again no longer fails agreement with the distributor alone late: the
FIFO's output valid now clears with the flush itself, so a late distributor sees no word. It still
fails with the FIFO's core side late and with the distributor's ``position`` and ``rotation``
early, which the self-test now expects.

The changed strip top
---------------------

.. image:: 031-bbf_top_eco2_routed.png
   :alt: routed changed strip top of run 031, 5796.48 x 1164.24 um, laid out from the delivered netlist with the strip's floorplan

6,140 synthesized cells of the top's own, one more than release 1.7's. Global routing left 14
gcell edges over the adjusted capacity by 14 tracks, all with free tracks, and detailed routing
ended with no violation. The setup repair on the routed database found no endpoint below its
30 ps margin. The kit's extra DRC rules passed on the GDS (``signoff/bbf_top_eco2.drc.toml``,
2344 s; density not checked), and the views check passes, with ``scan_en`` in shift no longer
over the tolerance.

.. code-block:: text

   0 endpoints with setup slack below 0.03 ns
   PASS  drc          3 of 3 items passed, 2344 s        (extra rules)
   bbf_top_eco2 slow func arrival -9.2 ps, setup +9.1 ps, hold +19.1 ps; fast func -4.4, +0.1, +8.0 ps; CORRELATION PASS
   POWER AT 7.272 ns: lane 40.217 mW, top's own cells 19.132 mW, block 180.001 mW (4 lanes and the top)

The farthest top flop now stands 309 to 336 um from a free spare of each kind (release 1.7's
layout: 237 to 254 um), in the sample FIFO's storage at the north edge; the strip's 50 clusters
have no reach target.

The derivative
--------------

.. image:: 031-bbf_top_2x2_routed.png
   :alt: routed derivative of run 031, 3190.56 x 1999.62 um, with release 1.6's floorplan

Global routing left 141 gcell edges over the adjusted capacity by 142 tracks (release 1.7's
layout: 48 by 48), all with free tracks, 121 of them between x = 1600 and 1900 um and y = 900
and 1200 um, at the middle band east of the column region, where the merge stands (263 of its 712
named cells and 833 cells without a unit name lie in the part of that window inside the band);
detailed routing ended with no violation. The layout was taken on to detailed
routing without a placement change, since the mend adds no feature; the crossings of that band
were not counted again. The kit's extra DRC rules passed on the GDS
(``signoff/bbf_top_2x2.drc.toml``, 1166 s; density not checked).

The hold repair on the routed database mended three capture SRAM data inputs at fast:

.. code-block:: text

   corner slow: 0 endpoints with hold slack below 0.03 ns
   corner fast: 3 endpoints with hold slack below 0.03 ns
   u_capture.u_capture1.u_macro/A_DIN[13]: hold 0.072 ns after the change (was 0.000), setup 6.089 ns
   u_capture.u_capture0.u_macro/A_DIN[18]: hold 0.086 ns after the change (was 0.007), setup 5.978 ns
   u_capture.u_capture1.u_macro/A_DIN[9]: hold 0.088 ns after the change (was 0.013), setup 6.077 ns
   fill and decap cells removed around the new cells: 118     (118 fill cells placed back)

The correlation check fails on the derivative: in shift mode at slow the layout's extraction gives
the worst setup slack 64.4 ps below the sign-off's (0.768 against 0.832 ns), over the check's
50 ps. The path is the core reset's 6.4 ns bound from ``core_rst_n``, which test mode takes
straight to the flops, through 25 buffers (5.3 ns at slow) to the distributor's ``quiet_count``
in the north band; the layout's view of it is the pessimistic one. Clock arrivals agree within
10.2 ps. On release 1.7's layout the check read 46.0 ps in shift at slow.

.. code-block:: text

   bbf_top_2x2 slow func arrival -10.2 ps, setup -7.0 ps; slow shift setup -64.4 ps; CORRELATION FAIL
   POWER AT 7.272 ns: lane 40.217 mW, top's own cells 19.589 mW, block 180.459 mW (4 lanes and the top)

Probes
------

Two probes of run 031 read the mended RTL and the layouts; they are not standing checks.

- A reading of the RTL for the same form (a stage that the flush clears one edge late, or not at
  all, feeding state that it keeps) found none: the distributor, the merge and the kick FIFO's
  write side take the flush as their reset, and the lanes, the capture and the register reads
  see the flush only through valid bits that it clears. It found one margin: a word that the
  sample port takes at the first sample edge after ``sample_rst_n`` falls is written before the
  write stop acts, and its pointer must reach the read side before the flush releases. That holds
  with 33 ns of ``sample_rst_n`` unless both the write stop's and the pointer's synchronizer
  resolve a cycle late (3 T_s + 2 T_c, 37.3 ns at 6.65 ns); a unit simulation of the FIFO and the
  distributor with both forced late left a stale word in 12 of 60 phases at 6.65 ns and 19 of 60
  at 7.272 ns. Listed in the README.
- The sign-off times a reset's release (recovery and removal) but not its assertion through a
  flop's reset-to-output arc. With the timer's preset and clear arcs enabled on the routed tops and
  the sign-off's extraction, the path from the flush synchronizer through the FIFO's output valid
  and the distributor into the quiet count, the drop counter and its clock gate has +1.65 ns of
  setup slack at slow on the changed strip top and +2.50 ns on the derivative (+4.60 and +4.88 ns
  at fast). The same setting times other reset paths against their port bounds that the
  constraints do not mean, so it is not a sign-off setting.

Sign-off figures
----------------

.. list-table:: Release 1.8's tops (sign-off at 6.65 ns, run 032)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Changed strip top
     - Derivative
   * - Setup at slow, worst path
     - +0.242 ns, ``u_reg_port.bus_addr[7]`` to ``u_regs.bus_rdata[16]``
     - +0.274 ns, capture SRAM 1 read into ``u_capture.read_data``
   * - Hold at fast
     - +0.037 ns
     - +0.050 ns
   * - Flat setup, hold (own check)
     - +0.108, +0.040 ns
     - +0.107, +0.040 ns
   * - Core clock insertion, skew over every core flop (slow)
     - 2.75, 0.50 ns
     - 2.21, 0.27 ns
   * - Top's share at the lane pins, worst
     - +0.189 ns (kick return, lane 2)
     - +0.090 ns (kick return, lane 0)
   * - Power at slow, typical, fast
     - 153.47, 183.49, 228.73 mW
     - 153.88, 183.95, 229.25 mW
   * - Power at 137.5 MHz, typical (run 031)
     - 180.00 mW
     - 180.46 mW
   * - Static IR drop, top
     - 0.88%
     - 0.33%
   * - Cell area of the top's own cells
     - 259,231 um2
     - 268,335 um2
   * - Mutants, all and control
     - 86.7% and 90%
     - 86.7% and 90%
   * - Coverage, lines and branches
     - 100% and 98.8%
     - 100% and 98.8%
   * - Spare reach, farthest flop
     - 309 to 336 um (50 clusters)
     - 208 to 232 um (57 clusters)
