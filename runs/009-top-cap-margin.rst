Run 009: top with a capacitance margin, clean checkout
======================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran in a fresh clone of commit ``0ba0209``,
which adds the 10% capacitance margin to the top's repair after run 008. The lane's netlist and
layout are those of runs 006 to 008. Both levels pass the whole sign-off command, with the locked
limits compared:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   SIGNOFF PASS bbf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  lock         2 of 2 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS bbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks then stopped at the stream-identity check:

.. code-block:: text

   PASS flush_refresh rtl = ihp: 2854 lines identical
   PASS flush_refresh sky130 = ihp: 2854 lines identical
   FAIL flush_refresh rtl = model: kick word 937 is 1 07550129004f08ef, the model gives 1 0329fc08fe76072e
   FAIL stream identity: 3 of 36 checks failed

The stream bench plays a case's events as register writes. The ``flush_refresh`` case of run 008
holds sample resets, which have no register, so the three designs ran a stimulus without the
resets and agreed with each other but not with the model. The check now refuses a case with a
sample reset by name, and the make target streams the other five cases; the main bench covers
``flush_refresh``. With that change (commit ``44d689c``), ``make own-checks`` in the same build
passed every check:

.. code-block:: text

   149 passed, 0 failed                       (kit names)
   2 passed, 0 failed                         (latency)
   6 passed, 0 failed                         (four-state run)
   16 passed, 0 failed                        (scan shift)
   PASS stream identity: 0 of 30 checks failed
   14 passed, 0 failed                        (flat timing)
   4 passed, 0 failed                         (channels)

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Run 008
     - Run 009
   * - Capacitance over the limit
     - 1 pin, 302.7 fF against 300
     - none
   * - Setup and hold slack (ns, sign-off)
     - +0.216 and +0.050
     - +0.483 and +0.043
   * - Static drop, VDD and VSS
     -
     - 0.040% and 0.045%
   * - Power on the workload, typical (mW)
     - 109.7
     - 110.3
   * - Flat setup and hold, functional (ns)
     -
     - +0.470 and +0.060
   * - Flat insertion and skew, slow (ns)
     -
     - 2.63 and 0.20

.. image:: 009-bbf_top_routed.png
   :alt: routed top of run 009
