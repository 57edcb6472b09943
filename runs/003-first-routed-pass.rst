Run 003: first pass of both levels to GDS
=========================================

Commit ``a59b5f5`` RTL at two refresh multipliers, clock tree, repair, routing, fill and GDS for
the lane, lane views at three corners, then the top against the routed lane. Figures are from the
flow's per-corner reports (one corner a session, extracted after routing). The sign-off command
was run with ``--only slack,electrical`` and passed at both levels (not committed as a run of its
own).

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Setup slow (ns)
     - Hold fast (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - lane, placed
     - 0.014
     - -0.067
     -
     -
     - 296,823
   * - lane, clock tree
     - 0.187
     - 0.100
     -
     -
     - 304,621
   * - lane, global route
     - 0.178
     - 0.093
     - 3
     -
     - 315,034
   * - lane, routed
     - 0.347
     - 0.056
     - 0
     - 0
     - 315,072
   * - top, placed
     - -0.841
     - -0.164
     -
     -
     - 236,413
   * - top, clock tree
     - 0.327
     - 0.200
     -
     -
     - 251,773
   * - top, global route
     - 0.377
     - 0.153
     - 13
     -
     - 260,737
   * - top, routed
     - 0.200
     - 0.057
     - 0
     - 0
     - 260,775

What the run decided:

- Global routing first overflowed at the mouth of the channel under the gain SRAM and east of
  the kick-parameter SRAM. The lane grew to 1292 x 918 um, with the channel at 142 um, a 140 um
  opening east of the kick-parameter SRAM and a density limit of 50% in both. Utilization at the
  floorplan fell to 38%, which stands as an open item.
- The top's capture SRAMs were stacked at the south edge and sealed off the capture logic. They
  now sit at the north and south edges of the west region, and the bands are 150 um.
- The top's placed slack of -0.841 ns is the reset bypass of scan timed at the core period by the
  flow's own constraints, which leave test mode free. The functional mode does not have that
  path, so placed timing is judged on the functional constraints from run 004 on.
- Clock insertion at the slow corner: the lane pins are reached in 1.0 to 1.4 ns and every core
  flop in 2.0 to 2.5 ns, with 0.49 ns of skew over all core flops and 0.145 ns inside a lane.

Not checked in this run: LVS, IR drop, DRC of the top, and the sign-off command's other groups.
