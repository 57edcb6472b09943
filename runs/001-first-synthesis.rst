Run 001: first synthesis and the choice of GAIN_MULTS
=====================================================

Commit ``602becf`` (full RTL), IHP SG13G2 slow corner (1.08 V, 125 C), 7.272 ns core clock,
registers kept by name, clock gates kept, SRAMs as black boxes with their slow Liberty.
The lane was synthesized three times with only ``GAIN_MULTS`` changed in a copy of the package.

.. list-table::
   :header-rows: 1

   * - GAIN_MULTS
     - Stride (turns)
     - Cells
     - Registers
     - Area incl. SRAMs (um2)
     - Placed cells (estimate)
   * - 2
     - 9
     - 17,656
     - 1,903
     - 579,443
     - 20,200
   * - 3
     - 6
     - 19,189
     - 2,112
     - 604,075
     - 21,940 (placed)
   * - 4
     - 5
     - 20,428
     - 2,207
     - 619,224
     - 23,350

The placed count at 3 multipliers comes from the first placed lane (scan flops, the scan-enable
tree, tie cells and repair buffers included), which gave 1.143 placed cells per synthesized
cell. The other two rows use that ratio.

Decision
--------

- ``GAIN_MULTS`` is fixed at 2, the value that brings the lane nearest 18,000 placed cells.
- The refresh period is then 9 turns, which the requirements accept for 2 multipliers.
- The expected streams of the model cases were generated after this change
  (``model/gen_cases.py`` reads the value from the package), and ``model/refresh_check.py``
  shows every bunch refreshed every 9, 6 and 5 turns at 2, 3 and 4 multipliers.

The synthesis estimate met the clock at all three values (0.02, 0.01 and 0.01 ns to spare).
The worst paths were the predict multiply from the lane coefficient registers and the
gain pipeline's slot decode into the Newton operand registers.
