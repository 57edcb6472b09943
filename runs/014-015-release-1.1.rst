Runs 014 and 015: release 1.1
=============================

Release 1.1 closes the gaps that a chip team meets on first reading the hand-off of release 1.0:
the top's side of the lane boundary, a transition bound, views that stand alone, decoupling and
spare cells, and four test gaps. Run 014 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a
fresh clone of ``05ef577`` with an empty build folder. Both levels passed the sign-off and every own
check, and the record was written to ``runs/signoff.csv``. Its last step, the hand-off views, stopped
on the transition limits that the plain SDC script did not yet know. That script was mended and the
views' output budgets were reworked before the release (below). Run 015 is the release run,
``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of the release commit
``043ed66`` with an empty build folder. Every step passed in 57 minutes: the sign-off of both levels
with the release bars and the record compared, every own check, the hand-off views with their
manifest (51 files) and the view check. Its routed DEFs are byte for byte those of run 014, and the
sky130 reference top netlist is the same in both runs (``2af89b0d...``).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 135 s
   PASS  slack        42 of 42 items passed, 136 s
   PASS  ir           2 of 2 items passed, 386 s
   PASS  lvs          11 of 11 items passed, 454 s
   PASS  drc          3 of 3 items passed, 904 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  electrical   19 of 19 items passed, 147 s
   PASS  slack        45 of 45 items passed, 153 s
   PASS  ir           2 of 2 items passed, 539 s
   PASS  lvs          11 of 11 items passed, 974 s
   PASS  drc          3 of 3 items passed, 1178 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bbf_top: 31 passed; not applicable: frozen, rebuilt, faults

   LATENCY 18 core cycles, 77675 words (17 core periods from the read edge to the write edge)
   PASS stream identity: 0 of 42 checks failed
   BOUNDARY CHECK PASS
   PORT CHECK PASS (bbf_top shift slow max)
   LVS NETLIST CHECK PASS
   VIEWS CHECK PASS

.. image:: 014-bbf_top_routed.png
   :alt: routed top of run 014, with decap cells in the bands

.. image:: 014-bbf_lane_routed.png
   :alt: routed lane of run 014

Top held to its half at the lane pins
-------------------------------------

The boundary check (``make boundary``) timed the release 1.0 layout flat and found seven groups
over the top's half at the slow corner: the kick return from every lane and the register bus to
lanes 1 to 3, the worst at -1.675 ns (kick return from lane 2) and -1.664 ns (register bus to lane
3). Both were long top wires behind small drivers that repair had no reason to touch, because the
lane's short side covered them.

The top's layout now times the lane through budget views in which every functional lane pin takes
the lane's whole half. The lane's mean insertion at the slow corner is 0.7030 ns, so an input gets
a setup arc of 2.7130 ns and an output a clock-to-output arc of 4.1324 ns (0.2986, 3.1174 and
3.7472 ns at the fast corner). With these views the repair buffered the register bus and the kick
returns, and the check passes at both corners.

These are the figures that built the released top. A clean build of release 1.1 prints them
(``budget view ... bbf_lane_slow.lib``), and its top gives the sign-off figures of run 014 to the
last digit (setup +0.28633 ns, hold +0.023685 ns, in the build of run 016). An earlier version of
this record gave 0.784, 2.632 and 4.209 ns. No build of the release layouts prints them, and where
they came from was not traced.

.. list-table:: Worst top share per group, slow corner (ns)
   :header-rows: 1

   * - Group
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - register bus out, release 1.0
     - +0.329
     - -0.268
     - -0.745
     - -1.664
   * - register bus out, run 014
     - +1.486
     - +1.109
     - +0.369
     - +0.130
   * - kick return, release 1.0
     - -0.647
     - -1.359
     - -1.675
     - -1.308
   * - kick return, run 014
     - +1.060
     - +0.870
     - +0.906
     - +0.538
   * - register bus back, run 014
     - +2.567
     - +2.482
     - +1.145
     - +0.587
   * - transport, run 014
     - +0.457
     - +1.958
     - +2.393
     - +1.002
   * - ready, run 014
     - +1.730
     - +2.709
     - +1.766
     - +0.868
   * - core reset, run 014
     - +1.370
     - +1.963
     - +1.348
     - +1.604

At the fast corner every share of run 014 is +2.05 ns or more.

Hold at the capture SRAMs
-------------------------

The first sign-off of the new top missed hold at the fast corner by 0.055 ns, on one data pin of
the second capture SRAM:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.055323 ns (at least 0), u_capture.pending_data[29]$_DFF_P_/Q
        to u_capture.u_capture1.u_macro/A_DIN[29]; 2 of 5449 endpoints miss

The same path read +0.022 ns with the layout's own extraction. Its data side was the same in both;
the sign-off's extraction put the SRAM clock pin 0.09 ns later against the launching flop. The top's
hold margin went from 0.2 to 0.3 ns, the repair added 178 hold buffers in place of 78, and the
top passed at +0.024 ns. Setup went from +0.343 to +0.286 ns.

Other changes and their figures
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013 (release 1.0)
     - Run 014
     - Cause
   * - Lane setup, hold (ns)
     - +0.445, +0.073
     - +0.419, +0.055
     - transition limits, decap before routing
   * - Top setup, hold (ns)
     - +0.483, +0.043
     - +0.286, +0.024
     - budget views and hold margin
   * - Worst data transition, lane and top (ns)
     - 1.44, 1.91
     - under 1.0 at both
     - limits of 1.0 ns on data and 0.5 ns on clocks
   * - Decap, lane and top
     - none
     - 634 pF, 1250 pF
     - decap cells placed before detailed routing
   * - Spare gates and flops, lane and top
     - none
     - 228, 210
     - spare clusters after placement
   * - Lane power, block power, typical (mW)
     - 44.37, 202.11
     - 42.93, 195.75
     - new layouts
   * - Top standard-cell area (um2)
     - 270,698
     - 308,207
     - decap, spare and repair cells
   * - Static drop, lane and top
     - 0.037%, 0.97%
     - 0.040%, 0.93%
     -
   * - Core insertion, skew at slow (ns, flat)
     - 2.63, 0.20
     - 2.44, 0.37
     - new trees
   * - Latency (core cycles)
     - 18 by construction, 24.2 port to port
     - 18 on each of 77,675 words, measured at the FIFOs
     - new check
   * - Stream identity
     - 36 of 36
     - 42 of 42, with mid-stream core and register resets
     - new case ``mid_resets``

The DRC of both levels stayed clean with the decap cells: the lane passed the kit's deck with its
extra rules in run 014 and without them in the release run, and the top without them in both. The
router left no violation at either level. Global routing ended with an overflow of 1 track in the lane and 3 in
the top, which detailed routing cleared.

The views
---------

The plain SDC and Liberty views of each mode and corner first missed the sign-off's port slacks by
up to 0.058 ns on the top's long scan inputs in the shift mode. The timing model counts the wire
from an input pin at its early delay, so its setup tables came out short by the growth of that
wire's delay with the slew; each table is now corrected from the routed design's own timing. On the
new layouts every lane output then read about 0.010 ns pessimistic through the views. The plain
SDC gave the clock pins a ramp in place of their drivers, which reaches the first clock buffer with
a slower edge, and the output budgets had no correction for it; they are now moved like the input
budgets. The layout tool also times an output budget on a reference register from that register's
early arrival with a credit for the shared clock path, where the sign-off takes the late arrival, so
the scripts compare against plain numbers. In run 015 every port of both levels and modes agreed
with the sign-off within 7.4 ps, the worst the top's ``scan_out[2]`` in the shift mode.

What was not run
----------------

Power at the slow and fast corners comes from the project's own analysis, not the sign-off's, and
the drop was analysed at the typical power only. Dynamic drop, density and fill were not checked, and the top's DRC ran without the
kit's extra rules, as before.
