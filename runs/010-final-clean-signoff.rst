Run 010: make signoff from a clean checkout of the final commit
===============================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit ``44d689c``,
with an empty build folder, and passed every step in 43 minutes. Both layouts came out the same
as in run 009 (the DEFs differ only in their header comments), so the pictures of runs 006 (lane)
and 009 (top) show them. The figures are recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS bbf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  lock         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS bbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   149 passed, 0 failed                       (kit names)
   2 passed, 0 failed                         (latency)
   6 passed, 0 failed                         (four-state run)
   16 passed, 0 failed                        (scan shift)
   PASS stream identity: 0 of 30 checks failed
   14 passed, 0 failed                        (flat timing)
   4 passed, 0 failed                         (channels)

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup slack, slow (ns)
     - +0.445
     - +0.483
   * - Hold slack, fast (ns)
     - +0.073
     - +0.043
   * - Static drop, VDD and VSS
     - 0.036% and 0.034%
     - 0.040% and 0.045%
   * - Power on the workload, typical (mW)
     - 22.8
     - 110.3, lanes included
   * - Standard-cell area (um²)
     - 308,606
     - 270,698
   * - Mutation score, all and control
     - 93.3% and 100%
     - 93.3% and 90%
   * - Coverage, lines and branches
     - 100% and 99.4%
     - 100% and 99.7%

Flat timing across the levels: +0.470 ns setup and +0.060 ns hold in the functional mode,
+0.267 ns and +0.060 ns in scan shift, core clock insertion 2.63 ns and skew 0.20 ns over all
core flops at the slow corner. The top's DRC ran without the kit's extra rules and without
density, as ``signoff/bbf_top.toml`` gives.
