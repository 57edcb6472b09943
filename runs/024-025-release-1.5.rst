Runs 024 and 025: release 1.5
=============================

Release 1.5 is release 1.4 with a grow-damp measurement, the open-loop phase of the Antares-BBF
specification, section "Release 1.5: open-loop turns on the routed top", added to release 1.4's
routed top. Run 024 is the work on the changed top in the working build: the sign-off of
``signoff/bbf_top_eco2.toml`` recorded at ``b0707c9`` (``--record``) and the own checks of the
changed top, on the layout that the change script of ``8c316d0`` writes. Run 025 is the release run
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout of ``8c316d0``, which
rebuilds the lane and release 1.4's top from their own scripts and then makes the change on that
top. The extra-rules DRC of the changed top ran once, on run 024's GDS.

.. code-block:: text

   run 025 (8c316d0)
   SIGNOFF PASS bbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS bbf_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS bbf_top_eco2: 32 passed; not applicable: rebuilt, faults
   (changed top) LATENCY 18 core cycles, 279821 words / 277811 words   (6.65 ns, then 7.272 ns)
   (changed top) PASS stream identity: 0 of 54 checks failed           (at each period)
   (changed top)   CHECK func slow worst setup slack (ns)  0.098  limit >=0  PASS
   (changed top)   CHECK func fast worst hold slack (ns)   0.040  limit >=0  PASS
   (changed top) BOUNDARY CHECK PASS, VIEWS CHECK PASS, FOOTPRINT PASS
   (changed top) CAPTURE RESTART PASS (54 passed, 0 failed), CAPTURE RESTART SELF-TEST PASS
   (changed top) block typ: 183.454 mW, sign-off 183.454 mW; CORNER POWER PASS
   MASK XOR PASS, MASKS SELF-TEST PASS
   make exit 0, 63 min 54 s on 8 threads

Run 025 rebuilt the lane and release 1.4's top from their scripts; both came out as run 023's
(identical DEFs), with the same sign-off figures. ``make correlation`` ran after it in the same
build and passed at both corners and modes on all three levels: clock arrivals at slow -9.0 ps in
the lane, +15.6 ps in release 1.4's top and +16.3 ps in the changed top, against 20 ps.

The changed top
---------------

.. image:: 025-bbf_top_eco2_routed.png
   :alt: routed changed top of run 025, 5796 x 1164 um, the new cells in the north band

.. image:: 025-changed_region.png
   :alt: the changed region of run 025: new cells red, rerouted wires yellow, removed fill and decap sites marked

The second picture is the changed region (``make eco-picture``): the north band from the register
port to the merge and the channel between lanes 0 and 1, with the new cells in red and the wires of
every net whose routing differs in yellow. Two single cells outside it stand in pictures of their
own in ``build/eco/grow_damp``.

.. list-table:: What the change adds (run 024; run 025 is the same layout)
   :header-rows: 1

   * - Item
     - Count
   * - flops (``sg13g2_sdfrbpq``), clock gate (``sg13g2_slgcp_1``) and its clock buffer
     - 24, 1, 1
   * - logic cells of the change script
     - 104
   * - buffers and resized cells of the repair of new and changed nets
     - 62
   * - cells added (the sign-off's ``cells_added``, goal at most 250)
     - 192
   * - cells of release 1.4 moved, removed or resized
     - 0, 0, 0
   * - nets routed again: listed by the script (pins changed), by the sign-off (wires differ)
     - 270, 355
   * - fill and decap cells removed (``eco_fill_removed.txt``)
     - 402: 275 ``decap_8``, 31 ``decap_4``, 43 ``fill_8``, 5 ``fill_4``, 27 ``fill_2``, 21 ``fill_1``
   * - new fill cells in the gaps left
     - 288
   * - decap capacitance lost at the typical corner
     - 10.32 pF (275 x 0.0355 + 31 x 0.0179) of 1250.0 pF in release 1.4's top, 0.83%

The sign-off's frozen table counts no fill or decap cell: it reported none removed, and a fill name
listed under its exceptions fails its ``listed`` item as matching no change. The removed cells
therefore stand in the change's own list and here, not under the table's exceptions.

The scan chains keep their order: the 24 new flops join chain 8 (960 flops in release 1.4, 984
now), in three groups ahead of the capture's restart pulse, its valid bit and its input register,
and the four keep registers' scan data pins go back to the registers. One of these pins, in the kick
FIFO in the south band, was reached through the keep bit's buffer tree and now hangs on the register
through three buffers in the channel between lanes 0 and 1.

Layouts before this one
-----------------------

Each was made by the change script on the same release 1.4 top and judged at the sign-off or by the
script's own report; none of them was kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Finding
     - Change
   * - gate on the marker of the word at the mask stage (the first RTL patch)
     - the repair's report: setup -3.3 ns into ``capture_data``; ``word_valid && &lane_valid`` arrives at 6.5 ns and the keep bit's path to the capture data takes 3.7 ns
     - the decision is registered a cycle ahead from the distributor's side-band (RTL patch, review row 50)
   * - registered decision, nearest leaf with room, 164 cells
     - sign-off: hold +0.006 ns at the register port's flops, the leaf of its clock gate having taken four sinks (gated clock 0.1 ns later); clock transition 160 ps at typical on a far leaf; slew 1.04 ns on two new nets
     - leaves whose sinks are all flops, flops beside the leaf's nearest sink; repair with 30% slew margin
   * - flops spread to free leaves far from the merge, 264 cells
     - sign-off: setup -0.283 ns into ``bus_rdata[2]``, the read terms' gates placed at the mean of far pins; cells added over the goal of 250
     - ``GROW_TURNS`` behind one clock gate, flops ranked by path, read and keep gates pinned beside their registers
   * - the clock gate alone driving eight flops
     - sign-off: clock transition 159.7 ps at typical at ``grow_turns[7]``
     - a clock buffer after the gate

Timing, power and the own checks
--------------------------------

.. list-table:: Before (release 1.4, run 023) and after (run 024; run 025 in brackets)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - top setup slack at 6.65 ns, slow corner
     - +0.541 ns
     - +0.103 ns (run 025 the same), ``state[0]`` to ``bus_rdata[3]``, a read path through the new read term
   * - top hold slack, fast corner
     - +0.096 ns
     - +0.097 ns (run 025 the same)
   * - flat setup and hold
     - +0.108, +0.040 ns
     - +0.098, +0.040 ns
   * - flat insertion and skew of the core clock, slow corner
     - 2.672, 0.308 ns
     - 2.916, 0.538 ns: the latest flop is ``grow_turns[7]`` behind the new gate and buffer (limit 0.7 ns)
   * - the top's share of the kick return from lane 3 (boundary, slow)
     - +0.206 ns
     - +0.157 ns; the path ends at ``lane_keep[3]/D``, before the new gate, and its leaf took no new sink; the cause of the 49 ps was not traced
   * - power at the typical corner, sign-off
     - 183.29 mW
     - 183.45 mW (run 025 the same), ceiling 188.2 mW
   * - power at slow, typical, fast (``make corner-power``)
     - 153.33, 183.29, 228.45 mW
     - 153.47, 183.45, 228.65 mW
   * - latency at 6.65 and 7.272 ns
     - 18 core cycles
     - 18 core cycles
   * - stream identity (RTL, sky130 and IHP netlists, model)
     - 48 of 48 at each period
     - 54 of 54 at each period, case ``grow_damp`` included
   * - views check, footprint, spare reach
     - pass, pass, 276 to 285 um
     - pass, pass, 276 to 285 um
   * - correlation of the layout's extraction, top at slow
     - +15.6 ps
     - +16.3 ps (limit 20)

Every own check ran on the changed top with the patched copy (``make own-checks-eco2`` and the
targets after it): kit names, latency, four-state, scan shift through all 12 top chains and both
lane chains, stream identity, drop checks, reset spread and its self-test, capture restart and its
self-test (54 checks, three mutants caught), channels, flat timing and the boundary at both corners,
views and the views check, footprint, spare reach, corner power, the mask XOR and its self-test, the
picture, and the correlation.

Masks
-----

``make masks-eco2`` XORs the changed top's GDS with release 1.4's, layer by layer, the lanes and
SRAMs compared cell by cell, and fails on any difference more than 2 um outside the change's region:
the new cells, the removed fill and decap sites, and the wires before and after of every net whose
routing differs. Its self-test moves one release 1.4 cell far from the change, which fails on six
layers, and adds a wire over a new cell, which passes.

.. code-block:: text

   layer            gds   xor_polygons  xor_area_um2
   Activ.drawing    1/0   508           1168.44
   GatPoly.drawing  5/0   585           1679.91
   Cont.drawing     6/0   8911          238.63
   Metal1.drawing   8/0   1467          1658.27
   Metal1.pin       8/2   633           150.27
   Metal2.drawing   10/0  994           1234.75
   pSD.drawing      14/0  25            39.03
   Via1.drawing     19/0  713           25.08
   Via2.drawing     29/0  1155          41.25
   Metal3.drawing   30/0  1145          5201.25
   NWell.drawing    31/0  25            39.15
   Via3.drawing     49/0  1180          42.60
   Metal4.drawing   50/0  1291          2001.68
   Via4.drawing     66/0  1400          50.54
   Metal5.drawing   67/0  676           5987.40
   15 layers of bbf_top differ, all inside the change's region (box 952 157 3177 1101 um);
   bbf_lane: 4 instances at the same places, same cells

The lanes and the SRAMs are unchanged. Metal5 changes under the new routes; TopMetal1 and
TopMetal2, which carry the grid, do not.

DRC with the kit's extra rules
------------------------------

``signoff run signoff/bbf_top_eco2.drc.toml --only drc --out build/signoff/bbf_top_eco2_drc`` ran
the drc check alone with ``extra_rules = true`` on run 024's GDS of the changed top. Run 025's
layout is the same: its DEF is identical, and an XOR of the two GDS files finds no difference.
The check passed in 2504 s: 862 KLayout rules with no marker, no shape of the database missing
from the GDS and no cell differing. The lane and the SRAMs are black boxes there (the lane
passes its own level's deck); density was not checked, as the sign-off says.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2504 s
           note: black boxes, not checked inside: bbf_lane (passed in .../signoff/bbf_lane/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked
   deck pass ran 862 KLayout rules; markers in .../signoff/bbf_top_eco2_drc/drc

Sign-off excerpts
-----------------

.. code-block:: text

   signoff 1.6d: bbf_top_eco2 (block, ihp-sg13g2)                 run 025, --release
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 26 changes
   PASS  slack        45 of 45 items passed        setup +0.1027 ns, hold +0.0968 ns
   PASS  clocks       19 of 19 items passed
   PASS  electrical   19 of 19 items passed
   PASS  mutants      2 of 2 items passed          90% (27 of 30), control 95% (19 of 20)
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        8 of 8 items passed          cells_added 192 (at most 250), moved 0, removed 0; power 183.45 mW (at most 188.2)
   PASS  record       22 of 22 items passed
   SIGNOFF PASS bbf_top_eco2: 32 passed; not applicable: rebuilt, faults

Open
----

- Mutants: the changed top's sign-off leaves survivors 4, 5 and 101 in the lane (the lane's listed
  clock-gate and settle mutants, as in release 1.4) and 27, bit 28 of the top read data, which only
  ``CAPTURE_STATUS``'s completed count sets after 4096 buffers. The own capture restart test now
  walks every field bit of the top read data and catches a mutant of that bit; the sign-off's own
  mutant 27 still survives its bench.
- After a flush or a cleared enable during the wait for the marker, the capture records nothing
  until the next start, while ``CAPTURE_CTRL[0]`` reads 1 (interface specification, "Requests that
  meet").
- The phase counts the markers of dealt words and leaves out the lanes' valid bits, which every
  dealt word meets in the bench and the model; no check covers a dealt word without them.
- The cause of the 49 ps less top share on the kick return from lane 3 was not traced.
- The frozen table cannot list the removed fill and decap cells (above).
