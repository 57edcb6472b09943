Run 006: lane floorplan with SRAM walls, both levels laid out again
===================================================================

Runs 003 to 005 kept the first-cut lane floorplan. The gain SRAM stood between the state-path
region and the gain-pipeline region, and every net between them crossed a channel of 142 um below
it. At two refresh multipliers the lane holds 295,000 um² of cells, so the SRAM columns set the
outline, and with the channel the lane had 38% utilization at the floorplan against the
specification's 52%.

The state and gain SRAMs now stand as walls against the west and east edges, and the
kick-parameter and covariance SRAMs lie along the south and north edges at opposite ends. The
logic between the walls is one region and no channel is needed. A first attempt with walls of the
core's full height failed at the grid check:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 2 part(s) with 0 cell and 4 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The TopMetal1 straps over a full-height wall cross no row, so they reached the rest of the grid
through nothing. Each wall now leaves four rows free at one end (the state SRAM's at the north, the
gain SRAM's at the south), whose rails join its straps to the grid. The top's bands grow from 150
to 208 um, which the 5:1 aspect asks for with the wider, lower lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 004 and 005
     - Run 006
   * - Lane die (um)
     - 1292.2 x 918.5
     - 1303.2 x 740.9
   * - Lane utilization at the floorplan
     - 38.0%
     - 52.3% (outline 52.0%)
   * - Lane global-route overflow
     - 0
     - 3 tracks on 3 edges, none after detailed routing
   * - Lane setup slack, slow (ns, sign-off)
     - +0.147
     - +0.445
   * - Lane hold slack, fast (ns, sign-off)
     - +0.038
     - +0.073
   * - Lane static drop, VDD
     - 0.06%
     - 0.036%
   * - Lane power on the workload (mW)
     - 24.3
     - 22.8
   * - Top die (um)
     - 5752.3 x 1228.5, aspect 4.68
     - 5796.5 x 1164.2, aspect 4.98
   * - Top setup and hold slack (ns, sign-off)
     - +0.340 and +0.062
     - +0.481 and +0.104
   * - Top static drop, VDD
     - 0.045%
     - 0.066%
   * - Top power on the workload (mW)
     - 116.0
     - 109.4
   * - Flat setup and hold, functional (ns)
     - +0.165 and +0.042
     - +0.470 and +0.060
   * - Flat insertion and skew, slow (ns)
     - 2.33 and 0.41
     - 2.19 and 0.27

The whole sign-off command ran on both levels of this layout. Every check of the lane passed
except ``record``, since its figures had moved from ``runs/signoff.csv``; the top then failed only
``levels``, which reads the lane's verdict:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       14 of 19 items passed
   SIGNOFF FAIL bbf_lane (not signed off): 29 passed; failed: record

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
   SIGNOFF FAIL bbf_top (not signed off): 29 passed; failed: levels

Run 007 repeats both levels from a clean checkout and records the figures. The project's flat
timing, channel and kit-name checks passed on this layout (14, 4 and 132 items).

.. image:: 006-bbf_lane_placed.png
   :alt: placed lane of run 006

.. image:: 006-bbf_lane_routed.png
   :alt: routed lane of run 006, with the state and gain SRAM walls

.. image:: 006-bbf_top_routed.png
   :alt: routed top of run 006
