Run 004: sign-off of the lane, and of the top against it
========================================================

RTL of commit ``06e6487`` (lane RTL unchanged since ``74b66d1``), layouts of the flow at
``07434ad``, bench of ``06993a3``. The lane was rebuilt from synthesis after three changes that
runs 002 and 003 called for: a synthesis margin (late derate 1.10, 5% over the layout's), setup
repair at the end of placement, and the registered lane answers at the top.

The lane passes the whole sign-off command:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bbf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (lane)
     - Run 003
     - Run 004
   * - Setup slack, func, slow (ns)
     - +0.347 (flow report)
     - +0.147
   * - Hold slack, fast (ns)
     - +0.056 (flow report)
     - +0.038
   * - Placed slack, func, slow (ns)
     - -2.276 (first rebuild, no repair at placement)
     - +0.129
   * - Placed cells
     - 21,780
     - 21,489
   * - Clock latency and skew at the lane flops (ns)
     - 1.07 and 0.144
     - 0.88 and 0.108
   * - Static IR drop
     -
     - 0.06% (0.74 mV), 24.3 mW on the workload

Flat figures across the two levels (``scripts/flat_timing.py``, the sign-off command's
parasitics): func setup +0.147 ns and hold +0.038 ns, core clock insertion at most 2.94 ns and
skew 0.26 ns over all 9,659 core flops at the slow corner, against 5.1 ns and 0.7 ns.

The top's first whole run in this round passed 28 checks and failed ``crossings`` (no entries
yet), ``levels`` (the lane had not passed) and ``record``. The crossings were then listed with
their schemes, and the whole run after the lane's pass passes:

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS bbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's DRC ran without the kit's extra rules (``[decks] extra_rules = false``), as a release
of this size does.

.. image:: 004-bbf_lane_routed.png
   :alt: routed lane

Not met or not checked:

- Lane utilization at the floorplan is 38% against 52% (open item).
- The channels between lanes are 40.32 um and the channel from the west region 43.68 um
  (``scripts/check_channels.py``, open item).
- Two mutants of the lane's own draw survive. One is the gain forward compare of the two-port
  wrapper stuck at 0: every lane carries the same mutant, so the bench's lockstep check on a
  broadcast write cannot see it, and the collide run cannot tell a forwarded read from one a
  cycle later. The other sets an unused operand load of the gain pipeline. Both need a better
  test.
- The latency figure is the port-to-port value of the bench (24.2 core cycles with both FIFO
  crossings); the 18-cycle pipeline is not measured on its own.
