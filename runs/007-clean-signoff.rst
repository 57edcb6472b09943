Run 007: make signoff from a clean checkout
===========================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit ``e702811``,
with an empty build folder. It set up the kit, synthesized both levels and the sky130 reference
netlists, laid out the lane and then the top with the lane's views, ran the sign-off command on
each level, and ran the project's own checks. It recorded the figures in ``runs/signoff.csv``.

The lane's synthesized netlist was byte for byte the one of run 006, and both layouts came out
the same as in run 006 (the DEFs differ only in their header comments), so the pictures of run
006 show this run's layouts.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 791 s
   SIGNOFF PASS bbf_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 790 s
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS bbf_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The clone stood outside the project's workspace, so the ``lock`` check had no locked limits to
compare there. The same limits files passed ``lock`` in run 006.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup slack, slow (ns)
     - +0.445
     - +0.481
   * - Hold slack, fast (ns)
     - +0.073
     - +0.104
   * - Static drop, VDD and VSS
     - 0.036% and 0.034%
     - 0.066% and 0.048%
   * - Power on the workload, typical (mW)
     - 22.8
     - 109.4, lanes included
   * - Standard-cell area (um²)
     - 308,606
     - 272,327
   * - Mutation score, all and control
     - 93.3% and 100%
     - 93.3% and 90%
   * - Coverage, lines and branches
     - 100% and 99.4%
     - 100% and 99.7%

Own checks of the same run:

.. code-block:: text

   139 passed, 0 failed                       (kit names)
   PASS port latency: 24.22 core cycles, limit 20 for the pipeline + 10 for the crossings = 30
   PASS constant latency: 21 to 22 sample cycles over 3328 kick words
   6 passed, 0 failed                         (four-state run)
   16 passed, 0 failed                        (scan shift, 2 lane chains and 14 top chains)
   PASS stream identity: 0 of 30 checks failed (5 model cases, RTL, sky130 and IHP netlists)
   14 passed, 0 failed                        (flat timing, both modes, slow and fast)
   4 passed, 0 failed                         (channels, 39.84 um each)

Flat timing gives +0.470 ns setup and +0.060 ns hold in the functional mode, +0.601 ns and
+0.060 ns in scan shift, and a core clock insertion of 2.19 ns with 0.27 ns of skew over all
core flops at the slow corner.

The whole run took 40 minutes on 8 threads.

The top's DRC ran without the kit's extra rules and without density, as ``signoff/bbf_top.toml``
gives. A stricter copy of the kit's antenna deck, which counts no diode, ran on the top's GDS of
run 006 for 19 minutes and reported no marker; it is not part of ``make signoff`` and was not
seen failing on a bad input.
