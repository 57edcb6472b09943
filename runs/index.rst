Runs
====

One row per run that decided something. Slack is at the slow corner for setup and at the fast
corner for hold, in the functional mode unless the record says otherwise. Area is standard-cell
area without fill. Records are the ``.rst`` files beside this one, with their pictures.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - lane
     - synthesis, 2 to 4 multipliers
     - +0.02 (estimate)
     - 0
     -
     -
     -
     - 245,210 (2 multipliers)
   * - 002
     - lane
     - placement
     - -0.351
     - -0.971
     -
     -
     -
     - 320,503
   * - 002
     - top
     - placement
     - -0.281
     - -9.934
     -
     -
     -
     -
   * - 003
     - lane
     - routed, GDS, views
     - +0.347
     - 0
     - +0.056
     - 0 (3 at global route)
     - 0
     - 315,072
   * - 003
     - top
     - routed, GDS
     - +0.200
     - 0
     - +0.057
     - 0 (13 at global route)
     - 0
     - 260,775
   * - 004
     - lane
     - sign-off run
     - +0.147
     - 0
     - +0.038
     - 0
     - 0 (KLayout deck)
     - 310,048
   * - 004
     - top
     - routed, GDS, sign-off run
     - +0.371
     - 0
     - +0.076
     - 0
     - 0 (KLayout deck)
     - 269,854
   * - 005
     - top
     - routed, GDS, sign-off run
     - +0.340
     - 0
     - +0.062
     - 0
     - 0 (KLayout deck)
     - 269,039
   * - 006
     - lane
     - routed, GDS, views, sign-off run
     - +0.445
     - 0
     - +0.073
     - 0 (3 at global route)
     - 0 (KLayout deck)
     - 308,610
   * - 006
     - top
     - routed, GDS, views, sign-off run
     - +0.481
     - 0
     - +0.104
     - 0 (1 at global route)
     - 0 (KLayout deck)
     - 272,327
   * - 007
     - lane
     - clean checkout, sign-off run
     - +0.445
     - 0
     - +0.073
     - 0 (3 at global route)
     - 0 (KLayout deck)
     - 308,606
   * - 007
     - top
     - clean checkout, sign-off run and own checks
     - +0.481
     - 0
     - +0.104
     - 0 (1 at global route)
     - 0 (KLayout deck)
     - 272,327
   * - 008
     - top
     - clean checkout, sign-off run, failed ``electrical``
     - +0.216
     - 0
     - +0.050
     - 0 (1 at global route)
     - 0 (KLayout deck)
     - 267,300
   * - 009
     - top
     - clean checkout, sign-off run and own checks
     - +0.483
     - 0
     - +0.043
     - 0 (4 at global route)
     - 0 (KLayout deck)
     - 270,698
   * - 010
     - lane
     - clean checkout, sign-off run
     - +0.445
     - 0
     - +0.073
     - 0 (3 at global route)
     - 0 (KLayout deck)
     - 308,606
   * - 010
     - top
     - clean checkout, sign-off run and own checks
     - +0.483
     - 0
     - +0.043
     - 0 (4 at global route)
     - 0 (KLayout deck)
     - 270,698
   * - 011
     - lane
     - report reading of run 010
     - +0.445
     - 0
     - +0.073
     - 0 (3 at global route)
     - 0 (KLayout deck)
     - 308,606
   * - 011
     - top
     - report reading of run 010
     - +0.483
     - 0
     - +0.043
     - 0 (0 at global route)
     - 0 (KLayout deck)
     - 270,698
   * - 012
     - lane
     - GDS and full sign-off, figures recorded
     - +0.445
     - 0
     - +0.073
     - 0
     - 0 (KLayout deck)
     - 308,606
   * - 012
     - top
     - GDS and full sign-off, figures recorded
     - +0.483
     - 0
     - +0.043
     - 0
     - 0 (KLayout deck)
     - 270,698
   * - 013
     - lane
     - GDS, release sign-off (release 1.0)
     - +0.445
     - 0
     - +0.073
     - 0
     - 0 (KLayout deck)
     - 308,606
   * - 013
     - top
     - GDS, release sign-off (release 1.0)
     - +0.483
     - 0
     - +0.043
     - 0
     - 0 (KLayout deck)
     - 270,698
   * - 014
     - lane
     - GDS and full sign-off, figures recorded
     - +0.419
     - 0
     - +0.055
     - 0 (1 at global route)
     - 0 (KLayout deck)
     - 311,868
   * - 014
     - top
     - GDS and full sign-off, figures recorded
     - +0.286
     - 0
     - +0.024
     - 0 (3 at global route)
     - 0 (KLayout deck)
     - 308,207
   * - 015
     - lane
     - GDS, release sign-off (release 1.1)
     - +0.419
     - 0
     - +0.055
     - 0
     - 0 (KLayout deck)
     - 311,868
   * - 015
     - top
     - GDS, release sign-off (release 1.1)
     - +0.286
     - 0
     - +0.024
     - 0
     - 0 (KLayout deck)
     - 308,207
   * - 016
     - lane and top
     - GDS and full sign-off of release 1.1, rebuilt
     - +0.419 lane, +0.286 top
     - 0
     - +0.055 lane, +0.024 top
     - 0
     - 0 (KLayout deck)
     - 311,868 lane, 308,207 top
   * - 016
     - changed top
     - metal-only change, GDS and full sign-off, figures recorded
     - +0.286
     - 0
     - +0.024
     - 0
     - 0 (KLayout deck)
     - 308,207
   * - 017
     - lane, top and changed top
     - GDS, release sign-off (release 1.2)
     - +0.419 lane, +0.286 both tops
     - 0
     - +0.055 lane, +0.024 both tops
     - 0
     - 0 (KLayout deck)
     - 311,868 lane, 308,207 both tops
   * - 018
     - lane and top
     - GDS and full sign-off of release 1.3, figures recorded
     - +0.427 lane, +0.615 top
     - 0
     - +0.022 lane, +0.014 top
     - 0
     - 0 (KLayout deck)
     - 301,281 lane, 250,632 top
   * - 019
     - lane and top
     - GDS, release sign-off (release 1.3)
     - +0.427 lane, +0.615 top
     - 0
     - +0.022 lane, +0.014 top
     - 0
     - 0 (KLayout deck)
     - 301,281 lane, 250,632 top
   * - 020
     - lane and top
     - GDS and full sign-off at 6.65 ns (150 MHz grade), figures recorded; top again with 50 spare clusters
     - +0.110 lane, +0.511 top
     - 0
     - +0.048 lane, +0.075 top
     - 0
     - 0 (KLayout deck)
     - 308,680 lane, 254,591 top
   * - 021
     - lane and top
     - release sign-off of ``28ca1bb`` from a clean checkout, started and not finished
     -
     -
     -
     -
     -
     -
   * - 022
     - lane and top
     - release sign-off of ``5a5aa89`` from a clean checkout: both levels pass, stopped at the views check
     - +0.110 lane, +0.511 top
     - 0
     - +0.048 lane, +0.075 top
     - 0
     - 0 (KLayout deck)
     - 308,680 lane, 254,591 top
   * - 023
     - lane and top
     - GDS, release sign-off of ``3e0ac5c`` (release 1.4)
     - +0.110 lane, +0.541 top
     - 0
     - +0.048 lane, +0.096 top
     - 0
     - 0 (KLayout deck)
     - 308,677 lane, 256,015 top
   * - 024
     - changed top (release 1.5)
     - GDS, sign-off and own checks of the change on release 1.4's routed top (``8c316d0``'s script), with the kit's extra DRC rules
     - +0.103
     - 0
     - +0.097
     - 0
     - 0 (KLayout deck, extra rules included)
     - 259,374
   * - 025
     - lane, top and changed top
     - GDS, release sign-off of ``8c316d0`` (release 1.5)
     - +0.110 lane, +0.541 top, +0.103 changed top
     - 0
     - +0.048 lane, +0.096 top, +0.097 changed top
     - 0
     - 0 (KLayout deck)
     - 308,677 lane, 256,015 top, 259,374 changed top
   * - 026
     - two-row derivative ``bbf_top_2x2`` (release 1.6)
     - four trial floorplans judged at global route, then GDS, sign-off and own checks of ``276ff82``'s layout, with the kit's extra DRC rules
     - +0.346
     - 0
     - +0.090
     - 8 tracks at global route
     - 0 (KLayout deck, extra rules included)
     - 262,854
   * - 027
     - lane, top, changed top and derivative
     - GDS, release sign-off of ``555375e`` (release 1.6)
     - +0.110 lane, +0.541 top, +0.103 changed top, +0.346 derivative
     - 0
     - +0.048 lane, +0.096 top, +0.097 changed top, +0.090 derivative
     - 0
     - 0 (KLayout deck)
     - 308,677 lane, 256,015 top, 259,374 changed top, 262,854 derivative
   * - 028
     - changed strip top and derivative (release 1.7)
     - the mended netlist laid out: the changed top from its netlist with the strip's floorplan, the derivative with the hold repair of its routed database; sign-off recorded, the derivative under the kit's extra DRC rules
     - +0.226 changed top, +0.270 derivative
     - 0
     - +0.080 changed top, +0.046 derivative
     - 5 and 8 tracks at global route
     - 0 (KLayout deck; the derivative with the extra rules)
     - 258,888 changed top, 261,720 derivative
   * - 029
     - lane, top, changed top and derivative
     - GDS, release sign-off of ``a9acc08``: SIGNOFF PASS at every level; the changed top failed its boundary check (lane 2 kick return, -0.008 ns) and its views check (``scan_en`` in shift, 13.2 ps)
     - +0.110 lane, +0.541 top, +0.226 changed top, +0.270 derivative
     - 0
     - +0.048 lane, +0.096 top, +0.080 changed top, +0.046 derivative
     - 0
     - 0 (KLayout deck)
     - 308,677 lane, 256,015 top, 258,888 changed top, 261,720 derivative
   * - 030
     - lane and changed top
     - GDS, release sign-off of ``86e4f32`` from a clean checkout: the changed top with the setup repair of its routed database
     - +0.110 lane, +0.226 changed top
     - 0
     - +0.048 lane, +0.080 changed top
     - 5 tracks at global route
     - 0 (KLayout deck)
     - 308,677 lane, 258,897 changed top
   * - 031
     - changed strip top and derivative (release 1.8)
     - the netlist with the sample FIFO's mended output valid laid out again; sign-off recorded, correlation (the derivative fails in shift at slow, 64.4 ps), power at 137.5 MHz, both tops under the kit's extra DRC rules
     - +0.242 changed top, +0.274 derivative
     - 0
     - +0.037 changed top, +0.050 derivative
     - 14 and 141 gcell edges over the adjusted capacity at global route
     - 0 (KLayout deck; both tops with the extra rules)
     - 259,231 changed top, 268,335 derivative
   * - 032
     - lane, top, changed top and derivative
     - GDS, release sign-off of ``be57996`` from a clean checkout: SIGNOFF PASS at every level, every target of make ended without error
     - +0.110 lane, +0.541 top, +0.242 changed top, +0.274 derivative
     - 0
     - +0.048 lane, +0.096 top, +0.037 changed top, +0.050 derivative
     - 0
     - 0 (KLayout deck)
     - 308,677 lane, 256,015 top, 259,231 changed top, 268,335 derivative
   * - 033
     - changed strip top and derivative (release 1.9)
     - the netlist with the capture's mended wait laid out again, the derivative a second time with the column's keep-outs; sign-off recorded, correlation (both pass), power at 137.5 MHz, both tops under the kit's extra DRC rules
     - +0.360 changed top, +0.322 derivative
     - 0
     - +0.068 changed top, +0.032 derivative
     - 1 and 1 gcell edges over the adjusted capacity at global route (the derivative without the keep-outs: 432)
     - 0 (KLayout deck; both tops with the extra rules)
     - 260,406 changed top, 265,795 derivative
   * - 034
     - lane, top, changed top and derivative
     - GDS, release sign-off of ``371c126`` from a clean checkout: SIGNOFF PASS at every level, every target of make ended without error
     - +0.110 lane, +0.541 top, +0.360 changed top, +0.322 derivative
     - 0
     - +0.048 lane, +0.096 top, +0.068 changed top, +0.032 derivative
     - 0
     - 0 (KLayout deck)
     - 308,677 lane, 256,015 top, 260,406 changed top, 265,795 derivative
