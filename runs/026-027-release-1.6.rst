Runs 026 and 027: release 1.6
=============================

Release 1.6 adds ``bbf_top_2x2``, a second layout of release 1.5's top netlist for the two-plane
chip's slot of 3200 x 2000 um, with the four lanes in two rows of two (Antares-BBF specification,
section "Release 1.6: the two-row derivative"). Run 026 is the work on the derivative in the working
build: four trial layouts at global route, then the layout of ``276ff82``, its sign-off
recorded with ``--record``, every own check, the views and their check, and the kit's extra DRC
rules on its GDS. Run 027 is the release run ``make signoff SIGNOFF_FLAGS=--release THREADS=8``
from a clean checkout of ``555375e``, which rebuilds the lane, release 1.4's top, the
changed strip top and the derivative from their scripts.

.. code-block:: text

   run 027 (555375e)
   SIGNOFF PASS bbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS bbf_top_eco2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS bbf_top_2x2: 31 passed; not applicable: frozen, rebuilt, faults
   (derivative) figures: die_area_um2=6.3799e+06 power_mw=183.64 period_ns=6.65 setup_slack_ns=0.34579 hold_slack_ns=0.0902
   (derivative) LATENCY 18 core cycles, 279821 words / 277811 words   (6.65 ns, then 7.272 ns)
   (derivative) PASS stream identity: 0 of 54 checks failed           (at each period)
   (derivative)   CHECK func slow worst setup slack (ns)        0.108  limit >=0      PASS
   (derivative)   CHECK func fast worst hold slack (ns)         0.040  limit >=0      PASS
   (derivative)   CHECK slow core_clk insertion (ns)            2.365  limit <=5.1    PASS
   (derivative)   CHECK slow core_clk skew, all core flops (ns) 0.352  limit <=0.7    PASS
   (derivative) BOUNDARY CHECK PASS, CHANNELS SELF-TEST PASS, FLOORPLAN CHECK SELF-TEST PASS
   (derivative) VIEWS CHECK PASS, FOOTPRINT PASS, block typ: 183.643 mW, sign-off 183.644 mW; CORNER POWER PASS
   make exit 0, 74 min 59 s on 8 threads

Run 027 rebuilt every level from the scripts of ``555375e``. The lane, release 1.4's top and the
changed strip top came out with the sign-off figures of run 025, and the derivative's DEF is run
026's (same checksum), so its pictures and own-check figures stand for both runs. The correlation
of the derivative ran in run 026 (``make correlation-bbf_top_2x2``) and passed at both corners and
modes: clock arrivals -13.6 ps at slow and -5.3 ps at fast against 20 ps, setup within 10 ps and
hold within 6 ps of the sign-off's.

The derivative
--------------

.. image:: 026-bbf_top_2x2_routed.png
   :alt: routed derivative of run 026, 3190.56 x 1999.62 um: west region with the capture SRAMs at its corners, lanes 0 and 1 upright in the north row, lanes 2 and 3 mirrored in the south row, the column region between the lane columns, the sample FIFO and distributor box in the north band and the kick FIFO box in the south band

.. image:: 026-bbf_top_2x2_placed.png
   :alt: placed derivative of run 026, with the unit boxes shaded

Trial layouts
-------------

Each trial was judged at global route with the congestion report and the placement picture, from
the floorplan of the specification (lanes, west region, a 120 um column, bands of 170.10 um).

.. list-table:: Trials at global route
   :header-rows: 1
   :widths: 8 42 14 36

   * - Trial
     - Placement guidance
     - Overflow (tracks)
     - Finding
   * - 1
     - kick FIFO fenced into the whole column, nothing else guided
     - 7,574
     - Overflow at the column's east edge in the middle band, 185 to 191% of capacity. The placer keeps unguided cells out of a fence, so the FIFO's unnamed read multiplexers stood outside the column and 520 storage nets crossed its edges; the distributor settled in the middle band, so the north row's transport came back across the north row.
   * - 2
     - every band fenced: sample FIFO and distributor to the north band, merge to the middle band, the south row's transport registers to the south band
     - 278,279
     - The fences kept every other cell out of the bands, so the unguided logic was pushed into the west region and the west channels: 4,501 nets against 1,224 tracks across the edge of that strip.
   * - 3
     - small boxes: sample FIFO and distributor in the north band, the transport registers at the south row's pins, kick FIFO in the column, with unnamed gates joining the box of their nets
     - 2,659
     - Nearly all of the overflow lay in and beside the column: the FIFO, packed into 90 um of rows over 1.6 mm, carried its 65-bit write bus and its read multiplexers along the column. The north band's tightest spot, 146%, stood at the west edge of the distributor box over lane 0's pins.
   * - 4
     - as trial 3, with the kick FIFO boxed in the south band over the kick pins, the column a named region without a group, and the distributor box moved east of lane 0's pins and 60 um off the lane edge
     - 11
     - Tightest spot 109% in the middle band beside the column. Detailed route without violation, SIGNOFF PASS, but the spare reach was 479 to 504 um: the capture's read registers in the west region were far from the 50 clusters, which the dense boxes drew.
   * - run 026
     - as trial 4, with spare clusters added until every flop has one within 250 um (five more)
     - 8
     - Tightest spot 109% at (1699, 1051) um, in the middle band beside the column; usage Metal2 17.9%, Metal3 13.5%, Metal4 14.7%, Metal5 15.6%. Detailed route without violation.

Floorplan against global route
------------------------------

The specification derives the loads from the nets that cross each part. Counted on run 026's
routed DEF (nets with a wire across the cut line):

.. list-table:: Derived loads and routed crossings
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Cut
     - Derived
     - Routed
     - Usable tracks
     - Note
   * - south row, west channel
     - 26
     - 34
     - 104
     - 
   * - south row, column
     - 89
     - 225
     - 315
     - the router takes the column for nets of the west region's share too
   * - south row, west region
     - 128
     - 99
     - 
     - 
   * - north row, west channel
     - 26
     - 44
     - 104
     - 
   * - north row, column
     - 
     - 182
     - 315
     - 
   * - north band, busiest cut
     - 150
     - 255
     - 595
     - at x = 1760 um, the distributor box's east edge
   * - middle band, busiest cut
     - 226
     - 533
     - 595
     - at x = 1720 um, beside the column: the merge's own wiring, which the derivation leaves out
   * - south band, busiest cut
     - 149
     - 315
     - 595
     - at x = 2240 um, in the kick FIFO box

The derivation counts only the nets that pass through a part. The units' own wiring doubles the
bands' loads, and the middle band at the column carries 90% of its usable tracks, which is the
global route's tightest spot (109% in one 29 um square). Every plain channel and the column stay
below 80%. The bands keep over twice their least heights, which left the room that these loads
needed.

Sign-off and own checks
-----------------------

.. code-block:: text

   run 026, signoff/bbf_top_2x2.toml --record
   PASS  slack        45 of 45 items passed
   PASS  clocks       19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   figures: ... die_area_um2=6.3799e+06 cell_area_um2=2.6285e+05 wire_length_um=2.1207e+06 power_mw=183.64
            period_ns=6.65 setup_slack_ns=0.34579 hold_slack_ns=0.090236
   SIGNOFF PASS bbf_top_2x2: 30 passed; not applicable: frozen, rebuilt, faults, record

   run 026, signoff/bbf_top_2x2.drc.toml --only drc (the kit's extra rules)
   PASS  drc          3 of 3 items passed, 1221 s      (ran 862 KLayout rules; density not checked)

The worst setup path is the read of the north capture SRAM into ``u_capture.read_data`` (+0.346 ns
at slow), and the worst hold path the write data into the south capture SRAM (+0.090 ns at fast).
The top's share at the lane pins is worst on the kick return from lane 3 (+0.393 ns at slow), where
the strip had +0.157 ns: the merge stands in the middle band within 1.1 mm of every lane's kick
pins. The south row's transport keeps +1.99 ns (lane 3) and +2.42 ns (lane 2) of the top's share,
since its registers stand at those pins.

.. list-table:: The derivative against the strip, release 1.5 (run 025) and run 026
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Strip (changed top)
     - Derivative
   * - Die
     - 5796.48 x 1164.24 um
     - 3190.56 x 1999.62 um
   * - Setup, hold at 6.65 ns (sign-off)
     - +0.103, +0.097 ns
     - +0.346, +0.090 ns
   * - Flat setup, hold (own check)
     - +0.098, +0.040 ns
     - +0.108, +0.040 ns
   * - Core clock insertion, skew over every core flop (slow)
     - 2.92, 0.54 ns
     - 2.37, 0.35 ns
   * - Top's share at the lane pins, worst
     - +0.157 ns
     - +0.393 ns
   * - Power at slow, typical, fast
     - 153.47, 183.45, 228.65 mW
     - 153.61, 183.64, 228.90 mW
   * - Power at 137.5 MHz, typical
     - 179.96 mW
     - 180.17 mW
   * - Static IR drop, top
     - 0.88%
     - 0.32%
   * - Wire length
     - 1.83 m
     - 2.12 m
   * - Spare reach
     - 276 to 285 um (50 clusters)
     - 253 to 270 um (55 clusters)
   * - Views against the sign-off, largest difference
     - 9.4 ps
     - 5.3 ps
   * - Layout clock arrivals against the sign-off's (slow, fast)
     - +16.3 ps, +17.9 ps
     - -13.6 ps, -5.3 ps

Every own check of the derivative passed in run 026: flat timing, the boundary, latency (18 core
cycles on 279,821 and 277,811 words), the drop checks and four-state at 6.65 and 7.272 ns, the scan
shift of every chain (chains 8 to 11: 972, 973, 542 and 87 flops), stream identity (54 of 54 at each
period), kit names, the channels and their self-test, the floorplan check and its self-test, the
views and their check, the footprint against the derivative's own pin table, the spare list and
reach, the correlation and the power at three corners. The reset spread and the capture restart
test depend on the RTL alone and ran with the changed top.

Left open by release 1.5
------------------------

**Power at 137.5 MHz.** ``make period-power`` (new) copies the project with the core period at
7.272 ns in every design description, regenerates the cases, and runs the sign-off's
``parasitics`` and ``power`` for the lane and a top on the build's layouts. A top run on its own
counts the lanes by their Liberty view, which has no power, so the block is four lanes plus the
top's own cells.

.. list-table:: Power at 137.5 MHz, typical corner (mW)
   :header-rows: 1

   * - Level
     - Lane
     - Top's own cells
     - Block
   * - release 1.4's top (run 023)
     - 40.217
     - 18.93
     - 179.80
   * - changed strip top, release 1.5 (run 025's layouts)
     - 40.217
     - 19.087
     - 179.96
   * - derivative, release 1.6 (run 026)
     - 40.217
     - 19.298
     - 180.17

Both releases meet the 186.0 mW goal; the change of release 1.5 adds 0.16 mW, as at 150 MHz.

**Kick return from lane 3.** The top's share fell from +0.206 ns (run 023) to +0.157 ns (run 025)
with the same path: the same cells and pins, the same capture leaf and the same routes on every net
of the path but one. The slack fell 47.4 ps, and the mean clock arrival that sets the share rose
4.5 ps with the 24 new flops. Timing the changed top with release 1.4's parasitics read back net
by net split the 47.4 ps:

.. list-table:: Cause of the lost share, slow corner
   :header-rows: 1
   :widths: 50 20 30

   * - Net
     - Slack step
     - Why
   * - ``net6757`` (``rebuffer6769``, inv_8, six loads; 800 um on Metal5)
     - -36.0 ps
     - new wires of the change's slew buffers and two ``GROW_TURNS`` flops run 645 um on the next Metal5 track; coupling 16.3 to 98.5 fF, total 142.2 to 190.1 fF, which the sign-off counts as grounded
   * - ``_03031_`` (nor2_1)
     - -15.7 ps
     - rerouted at its end, since the new net ``eco2_left_next4`` took its Metal5 track; +1.07 fF on a weak driver
   * - other data nets of the path
     - -3.7 ps
     - side-input slews
   * - capture clock branch (``clknet_leaf_39_core_clk`` and above)
     - +9.4 ps
     - a few fF of new neighbours make the capture clock 11.7 ps later

No new cell is on the path and its leaf took no sink; the change's wires beside it cost the share.
The fast corner lost 33 ps on the same group and was not traced, and no crosstalk analysis was run.
Other groups of the changed top lost more while still passing (the register bus out of lane 2
-277 ps, the resets of lanes 0, 2 and 3 -194 to -285 ps); they were not traced.

**Mutant 27.** Bit 28 of the top read data is set only by ``CAPTURE_STATUS``'s completed count
after 4096 buffers: 1,048,576 captures, 873 ms of stream or 131 million core cycles, 48 to 73
minutes of bench time against 40 s for all twelve runs. The sign-off's design check fails a bench
that sets the count inside the design (``bench/inside``, tried on a scratch copy), so no honest
bench case reaches it and it stays listed; the patched bench says so at its ``CAPTURE_STATUS``
check, and the own capture restart test catches a mutant of that bit.

Not checked, or not met
-----------------------

- The kit's extra DRC rules ran once, on run 026's GDS (run 027's DEF is the same), and density
  was not checked; the GDS holds no metal fill.
- Spare clusters are added until every flop is within 250 um of a cluster's centre before
  legalization; after it the farthest flop is 270 um from a free spare (``u_regs.rdata_in[92]``),
  within the 300 um that the plan asks.
- The GDS carries the time it was written. A second build of the lane's GDS in run 026, with the
  same DEF, made the derivative's sign-off check the lane's contents until the lane was signed off
  again, and fail on the kit SRAMs' off-grid Metal1 pin shapes (6,144 markers of
  ``metal1_pin_Offgrid``) and on ``levels``; the order of make steps in ``make signoff`` avoids it.
- The band loads of the derivation leave out the units' own wiring (see above).
- The derivative's timing views were checked against its sign-off (largest difference 5.3 ps), but
  no chip-level flat analysis of the two-plane chip exists.
