Run 002: first placement of both levels
=======================================

Commit ``602becf`` RTL at three refresh multipliers, synthesized from the working tree, flow
through global and detailed placement with scan flops swapped and stitched, slow corner, flow
constraints (scan enable and test mode free).

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Worst paths
   * - lane
     - 1212.5 x 846.7
     - 52.0% at floorplan, 52.1% placed
     - -0.351
     - -0.971
     - SRAM read data of ``u_cov`` and ``u_state`` into ``u_ctrl.cfg_rdata``
   * - top
     - 5398.6 x 1096.2
     - (no target)
     - -0.281
     - -9.934
     - ``u_kick_merge.lane_bunch`` through the fill-mask select into ``out_data``

Both were inside the 5% limit of the placement step (-0.36 ns), but each worst path had a
cause in the RTL:

- The lane's register read-back multiplexed the late SRAM data (5.58 ns clock to output at the
  slow corner) straight into ``cfg_rdata``. The read data is now held one cycle in a plain
  register before it is returned, which adds one cycle to a register read (commit ``ad4939f``).
- The merge selected the fill-mask bit with a 104:1 multiplexer on the registered lane bunch
  number and then reordered the positions in the same cycle. The select now reads the lane's
  bunch port and is registered with the transport stage (commit ``ad4939f``).

The run also showed that the core-wide Metal5 straps stopped the grid generator. Metal5 now runs
only over the kick-parameter SRAM, and the turned SRAMs are reached from TopMetal1 by via stacks,
with every supply bar checked for a via.
