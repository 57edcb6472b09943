Runs 033 and 034: release 1.9
==============================

Release 1.9 mends one fault of the delivered top's RTL: a grow-damp start whose wait for the marker
was ended by clearing ``CAPTURE_CTRL[0]`` left the capture's ``waiting`` flag set, and the next
capture started without ``CAPTURE_CTRL[2]`` armed an open-loop phase from it. The flag now clears
while the enable reads 0 (Antares-BBF specification, section "Open-loop phase"). The mend changes
the top's logic, so both tops of the delivered netlist are laid out again, and the derivative's
floorplan gains two placement blockages at the column's entrances into the rows.

- Run 033 is the work in the working build: the bench cases on the RTL before and after the mend,
  synthesis of the mended RTL, both tops laid out from the netlist, the derivative laid out a second
  time with the blockages, their sign-off recorded (``--record``), the correlation, the power at
  137.5 MHz and the kit's extra DRC rules on both tops.
- Run 034 is the release run ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean
  checkout of ``371c126``, in 93 minutes. Make ended without error. The DEFs of the lane, the
  changed strip top and the derivative are the same files as run 033's (md5 ``2726e9fc``,
  ``678073f5`` and ``341ade97``), so run 033's figures on them hold for run 034.

.. code-block:: text

   run 034 (371c126, clean checkout)
   SIGNOFF PASS bbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS bbf_top_eco2: 31 passed; not applicable: frozen, rebuilt, faults
   RESET SKEW PASS: 24 runs in 29 s (29 s simulated), every check passed
   RESET SKEW SELF-TEST PASS: 4 bad inputs, each fails its own check in every listed run
   LATENCY 18 core cycles, 317414 words / 315403 words   (6.65 ns, then 7.272 ns)
   PASS stream identity: 0 of 54 checks failed           (at each period)
     CHECK func slow worst setup slack (ns)              0.107  limit >=0      PASS
     CHECK func fast worst hold slack (ns)               0.040  limit >=0      PASS
     CHECK slow core_clk insertion (ns)                  1.994  limit <=5.1    PASS
     CHECK slow core_clk skew, all core flops (ns)       0.251  limit <=0.7    PASS
   BOUNDARY CHECK PASS (worst: lane 3 kick return +0.071 ns at slow)
   VIEWS CHECK PASS (largest difference 6.1 ps), FOOTPRINT PASS, CORNER POWER PASS
   SIGNOFF PASS bbf_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
   (derivative)   CHECK func slow worst setup slack (ns)        0.107  limit >=0      PASS
   (derivative)   CHECK func fast worst hold slack (ns)         0.036  limit >=0      PASS
   (derivative)   CHECK slow core_clk insertion (ns)            2.004  limit <=5.1    PASS
   (derivative)   CHECK slow core_clk skew, all core flops (ns) 0.248  limit <=0.7    PASS
   (derivative) BOUNDARY CHECK PASS (worst: lane 0 kick return +0.273 ns at slow)
   (derivative) VIEWS CHECK PASS (largest difference 5.6 ps), channels 7 passed, 0 failed, FOOTPRINT PASS, CORNER POWER PASS
   real 93m3.980s

The fault and the bench cases
-----------------------------

``bbf_capture`` set ``waiting`` at a restart with ``grow_start`` and cleared it only at a restart or
at the start flag. A cleared enable ended the wait in the merge, where ``armed`` clears, but left
``waiting`` at 1. At the next plain start the restart pulse comes one cycle after the enable reads
1, so for that cycle ``start_lost`` (``capture_waiting && capture_enable`` with nothing armed or on
its way) was 1 and set ``armed``. ``STATUS[3]`` followed, and the phase began at the next dealt
marker with the current ``GROW_TURNS``. ``waiting`` now clears in every cycle in which the enable
reads 0, which a plain start always follows, and which a single capture that stops also gives. The
other inputs of the re-arm are ``armed``, which the cleared enable already clears, and
``start_stage`` and ``capture_start``, a one-cycle pipeline of the phase start that needs the
enable; no other state outlives the wait.

The bench's ``markers`` run ends with two cases: a grow-damp start waits with the stream paused at
a marker, the enable is cleared, a plain start follows (0x5, 0x0, 0x1 with ``GROW_TURNS`` 12, and
0x7, 0x2, 0x3 with 3), and then a beam runs with the fill mask all ones. ``STATUS[3]`` is read in the
wait, after the clear and after the plain start, every kick word is compared with the closed-loop
model, and at least half a turn's words must be nonzero. The ``regs`` run now reads ``STATUS`` after
its plain start that follows a cleared grow-damp start.

.. code-block:: text

   release 1.8 RTL, regs
   BENCH FAIL at 122502.937 ns: STATUS with a plain capture after a cleared grow-damp wait: read 0001 gave 0000000d, expected 00000005
   release 1.8 RTL, markers
   BENCH FAIL at 1330262.937 ns: plain start 1 after a grow-damp wait cleared by 0, GROW_TURNS 12, after the plain start: STATUS read 0000000f, bit 3 expected 0
   BENCH FAIL at 1331274.978 ns: word 86540 (turn 1, sent 1331110.855 ns, data 2061023e09c2): expected 00410020007cff38, got 1 0000000000000000
   release 1.8 RTL, markers, the two cases swapped
   BENCH FAIL at 1330262.937 ns: plain start 3 after a grow-damp wait cleared by 2, GROW_TURNS 3, after the plain start: STATUS read 0000000f, bit 3 expected 0
   mended RTL, every run at 6.65 ns, and markers and regs at 7.272 ns
   BENCH PASS

On release 1.8's RTL the ``markers`` run stops at its twelfth error inside the first case, so the
second was seen failing in a copy of the bench with the two cases in the other order; the committed
bench runs the 0x5 case first. At 6.668 ns the new cases pass, and ``grow_start_sweeps`` reports
its eight stimulus failures on release 1.8's RTL and on the mended one alike (listed in the README).
These simulations used the model's cases made at 6.65 ns for every period, so ``freeze`` at
6.668 ns and ``flush_refresh`` at 7.272 ns also report stimulus and expectation errors on both
RTLs; the own checks run 7.272 ns on cases made for it.

The specification's minimum length of ``sample_rst_n`` is now 48 ns (section "Minimum lengths").
The locked main bench keeps its 33 ns sample resets, which a simulation clears in full, since no
synchronizer there resolves late.

The changed strip top
---------------------

.. image:: 033-bbf_top_eco2_routed.png
   :alt: routed changed strip top of run 033, 5796.48 x 1164.24 um, laid out from the delivered netlist with the strip's floorplan

6,170 synthesized cells of the top's own (release 1.8: 6,140). Global routing left 1 track of
overflow on 1 gcell edge, and detailed routing ended with no violation. The setup repair on the
routed database mended one endpoint that the layout, timed with the lanes' budget views, read
below its margin:

.. code-block:: text

   1 endpoints with setup slack below 0.03 ns
   u_kick_merge.lane_keep[3]$_DFF_P_/D: rebuffer6985 sg13g2_inv_1 to sg13g2_inv_2, slack -0.068 to 0.017 ns
   cells resized: 1; fill and decap cells removed around them: 17
   nets routed again: 2
   u_kick_merge.lane_keep[3]$_DFF_P_/D: setup 0.017 ns after the change (was -0.068)

With the lane's own views the sign-off reads +0.360 ns of setup at slow on a capture SRAM read
and +0.068 ns of hold at fast. The correlation check passes, and the kit's extra DRC rules pass on the GDS
(``signoff/bbf_top_eco2.drc.toml``). A first run of those rules was started while the lane's
sign-off in the same build still failed its lock check, beside the release run; its largest deck
grew to 12 GB (2.4 GB in the second run, which left the signed-off lane a black box) and the
kernel stopped it for want of memory. The second run, after the lane had passed, took 57 minutes.

.. code-block:: text

   bbf_top_eco2 slow func arrival +12.6 ps, setup -8.9 ps, hold +0.6 ps; slow shift setup -28.5 ps; fast func +4.7, +0.6, +1.5 ps; CORRELATION PASS
   POWER AT 7.272 ns: lane 40.217 mW, top's own cells 19.214 mW, block 180.084 mW (4 lanes and the top)
   PASS  drc          3 of 3 items passed, 3444 s        (extra rules; density not checked)

The layout's clock arrivals now read later than the sign-off's (+12.6 ps at slow; release 1.8's
layout read 9.2 ps earlier), within the 20 ps limit. The farthest top flop stands 277 to 297 um
from a free spare of each kind (release 1.8's layout: 309 to 336 um); the strip's 50 clusters have
no reach target. The top's share at the lane pins is at its thinnest on lane 3's kick return,
+0.071 ns at slow (release 1.8's layout: +0.189 ns on lane 2's).

The derivative
--------------

.. image:: 033-bbf_top_2x2_routed.png
   :alt: routed derivative of run 033, 3190.56 x 1999.62 um, with release 1.6's floorplan and the column's two keep-outs

Laid out with release 1.8's settings, global routing ended with 976 tracks of overflow on 432 gcell
edges, 206 of them short of tracks (release 1.8's layout: 458 on 250, 103 short). 140 of the 157
gcells of the congestion report lay in one rectangle, (1742, 1030) to (1886, 1145) um, the column's
first 53 um inside the north row above the middle band, on Metal2 and Metal4 in the vertical
direction. At y = 1080 um the column offered 336 vertical tracks after the router's adjustments and
carried 394. About 208 nets pass between the bands there (register reads and writes from
``u_regs`` and ``u_reg_port``, lane 3's transport, the distributor's nets to the merge and the
capture, clocks and resets) and use about 220 tracks; the rest was the local wiring of 312 nets
of the merge's cells, which the placer had put up to 115 um into the row's column, 60 to 64%
full. Release 1.8's layout had the same spill in the same place, smaller.

Trials on copies of the floorplan, each run through placement, the tree and global routing:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Placement blockage
     - Overflow (tracks, edges, short)
     - Worst setup at global route
   * - none (release 1.8's settings)
     - 976, 432, 206
     - +0.01 ns
   * - the north entrance, up to y = 1250 um
     - 91, 79, 0 (the cluster moves to the south end)
     - +0.25 ns
   * - as above, with the merge held to 40% in the band
     - 906, 361, 5 (the merge moves into the south end)
     - +0.20 ns
   * - 165 um into each row
     - 1, 1, 0 (one clock buffer over the slew limit)
     - +0.19 ns
   * - 80 um into each row (taken)
     - 2, 2, 0
     - +0.19 ns

The layout takes the blockages of 80 um (``FP_COLUMN_KEEPOUT``, made in ``macros.tcl``). Global
routing then left 1 track on 1 gcell edge, on Metal5, and its wire grew by 1.8%; detailed routing
ended with no violation. The routed hold repair mended one capture SRAM data input at fast:

.. code-block:: text

   corner fast: 1 endpoints with hold slack below 0.03 ns
   u_capture.u_capture1.u_macro/A_DIN[8]: hold 0.097 ns after the change (was 0.023), setup 5.988 ns
   fill and decap cells removed around the new cells: 68
   corner slow: 0 endpoints with hold slack below 0.03 ns

With the lane's own views the sign-off reads +0.322 ns of setup at slow on a register read
(``u_reg_port.bus_addr[3]`` to ``u_regs.bus_rdata[17]``) and +0.032 ns of hold at fast, into a
capture SRAM data input. The kit's extra DRC rules pass on the GDS (``signoff/bbf_top_2x2.drc.toml``, in 28 minutes on
eight cores; a first run on two cores took the rules as one deck and was stopped after 37
minutes). The correlation
check passes, in shift at slow by 1.1 ps:

.. code-block:: text

   bbf_top_2x2 slow func arrival +13.0 ps, setup +6.5 ps; slow shift setup -48.9 ps; fast func +8.9, +10.2, +3.3 ps; CORRELATION PASS
   POWER AT 7.272 ns: lane 40.217 mW, top's own cells 19.587 mW, block 180.457 mW (4 lanes and the top)
   PASS  drc          3 of 3 items passed, 1706 s        (extra rules; density not checked)

The shift figure is the core reset's 6.4 ns bound from ``core_rst_n`` to the sample FIFO, the
layout's view the pessimistic one (release 1.8's layout: 64.4 ps, a failure). The spare placer put
56 clusters (release 1.8: 57), and the farthest flop is 245 um from a free spare, within the
250 um that the clusters are placed for.

Sign-off figures
----------------

.. list-table:: Release 1.9's tops (sign-off at 6.65 ns, run 034)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Changed strip top
     - Derivative
   * - Setup at slow, worst path
     - +0.360 ns, capture SRAM 0 read into ``u_capture.read_data``
     - +0.322 ns, ``u_reg_port.bus_addr[3]`` to ``u_regs.bus_rdata[17]``
   * - Hold at fast
     - +0.068 ns
     - +0.032 ns
   * - Flat setup, hold (own check)
     - +0.107, +0.040 ns
     - +0.107, +0.036 ns
   * - Core clock insertion, skew over every core flop (slow)
     - 1.99, 0.25 ns
     - 2.00, 0.25 ns
   * - Top's share at the lane pins, worst
     - +0.071 ns (kick return, lane 3)
     - +0.273 ns (kick return, lane 0)
   * - Power at slow, typical, fast
     - 153.55, 183.58, 228.86 mW
     - 153.86, 183.96, 229.27 mW
   * - Power at 137.5 MHz, typical (run 033)
     - 180.08 mW
     - 180.46 mW
   * - Static IR drop, top
     - 0.90%
     - 0.32%
   * - Cell area of the top's own cells
     - 260,406 um2
     - 265,795 um2
   * - Global route overflow (run 033)
     - 1 track on 1 gcell edge
     - 1 track on 1 gcell edge (976 on 432 without the keep-outs)
   * - Mutants, all and control
     - 86.7% and 90%
     - 86.7% and 90%
   * - Coverage, lines and branches
     - 100% and 98.8%
     - 100% and 98.8%
   * - Spare reach, farthest flop
     - 277 to 297 um (50 clusters)
     - 231 to 245 um (56 clusters)

What was not checked
--------------------

- The decap capacitance lost where the hold repair took 68 fill and decap cells out and the fill
  step put 67 filler cells back is not measured.
- The register units ``u_regs`` and ``u_reg_port`` stand in the middle band and the column of the
  derivative, so about 122 register nets climb the column; a box for them in the west region was
  not tried.
