Runs 012 and 013: recorded figures and release 1.0
==================================================

Run 012 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` in a fresh clone of ``92662dd``
with an empty build folder. It passed every step in 46 minutes and wrote ``runs/signoff.csv``,
which was committed as ``1f03639``. The sign-off command refuses ``--record`` together with
``--release``, because a release compares its figures with the record, so the record needs a run
of its own.

Run 013 is ``make signoff SIGNOFF_FLAGS=--release THREADS=8`` in a fresh clone of ``1f03639``,
the release commit, with an empty build folder. It ran the sign-off command with its release bars
on both levels, then every own check, the stream-identity check on all six model cases, the
hand-off views with their manifest and the view check. Every step passed, in 45 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 73 s
   PASS  mutants      2 of 2 items passed, 235 s
   PASS  drc          3 of 3 items passed, 439 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        45 of 45 items passed, 163 s
   PASS  ir           2 of 2 items passed, 441 s
   PASS  drc          3 of 3 items passed, 1120 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bbf_top: 31 passed; not applicable: frozen, rebuilt, faults

   PASS stream identity: 0 of 36 checks failed
   VIEWS CHECK PASS

What the release adds
---------------------

A trial of ``--release`` on the run-010 build showed what it adds to a normal run. It compares
every main figure with ``runs/signoff.csv`` (a normal run only writes the file), judges the goals,
and leaves out the kit's extra DRC rules for any design over 10,000 cells, which the top already
does by its configuration. The lane's normal run takes those extra rules, its release run does not.
Nothing else differed, and nothing was found.

What changed since run 010
--------------------------

The layouts are the same as in run 010: the routed netlists and the LEF views of both levels are
byte for byte equal, and the picture is this run's. The figures that moved come from changes of
the checks and of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010
     - Run 013
     - Cause
   * - Lane power, typical
     - 22.8 mW
     - 44.4 mW
     - power over the sample stream of the workload run, not over the whole run
   * - Block power, typical
     - 110.3 mW
     - 202.1 mW
     - as above
   * - Top static drop
     - 0.045%
     - 0.97% (11.7 mV)
     - supply at both ends of each TopMetal2 strap, not along the whole strap
   * - Lane static drop
     - 0.036%
     - 0.037%
     - power over the stream
   * - Lane mutants, all draw
     - 93.3%
     - 96.7%
     - GAIN_FREEZE acknowledge latency checked
   * - Top mutants, control draw
     - 90%
     - 95%
     - as above
   * - Flat shift setup, slow
     - +0.267 ns
     - +0.227 ns
     - top parasitics read before the lanes', no driver left partly annotated
   * - Stream identity
     - 30 of 30, five cases
     - 36 of 36, six cases
     - sample resets driven in the stream bench

Slack is unchanged: lane +0.445 ns setup and +0.073 ns hold, top +0.483 ns and +0.043 ns, flat
functional +0.470 ns and +0.060 ns. The die areas meet their goals (lane 965,515 um2, top
6,748,494 um2).

Reference netlists
------------------

``make sky130-ref`` in two fresh clones of ``71b0ec6``, each with an empty build folder, gave the
same netlists, and run 013 rebuilt the same top netlist:

.. code-block:: text

   9a938b2305eb61507bc6f06311d0fe48b1205f36e0282dbc3c050e365fe56448  sky130/bbf_lane/netlist.v
   2af89b0d017dbd3d06d16318e979face6b1df4561b956a8bf14b2ee227bded0b  sky130/bbf_top/netlist.v

The kit-name check passed in both clones.

Not checked
-----------

Of the three surviving mutants, the operand load in an idle slot has no proof, only random comparison runs; the other two were proved after this run (``make mutant-proofs``).
Power is typical only, the drop static only, and the top's DRC runs without the kit's extra rules
and without density. The views' SDC files source the sign-off command's helper.

.. image:: 013-bbf_top_routed.png
   :alt: routed top of run 013
