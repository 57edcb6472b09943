Run 005: top channels brought to 40 um
======================================

The channel check of run 004 measured 40.32 um between the lanes and 43.68 um from the west
region to lane 0, against 40 um. The macro script rounded the channel up to the 0.48 um site
grid, and the west region (420 um, rounded up to 420.48 um) ended 3.84 um beyond the capture
SRAMs (416.64 um wide). The channel is now rounded down and the west region is exactly as wide
as the capture SRAMs. Only the top was laid out again; the lane and its views are those of run
004.

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Run 004
     - Run 005
   * - Channels between lanes (um)
     - 40.32
     - 39.84
   * - Channel from the west region (um)
     - 43.68
     - 39.84
   * - Die (um)
     - 5758.1 x 1228.5
     - 5752.3 x 1228.5, aspect 4.68
   * - Setup slack, slow (ns, flow report)
     - +0.432
     - +0.367
   * - Hold slack, fast (ns, flow report)
     - +0.068
     - +0.082
   * - Flat insertion and skew, slow (ns)
     - 2.94 and 0.26
     - 2.33 and 0.41

``scripts/check_channels.py`` now passes 4 of 4 and ``scripts/flat_timing.py`` 14 of 14. The
sign-off command's whole run of the top on this layout passes again, against the lane of run 004:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS bbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Sign-off figures: setup +0.340 ns, hold +0.062 ns, static drop 0.045%, 116 mW on the workload,
14,979 placed cells.

.. image:: 005-bbf_top_routed.png
   :alt: routed top of run 005
