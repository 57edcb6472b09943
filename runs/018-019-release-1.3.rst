Runs 018 and 019: release 1.3, power in new base layers
=======================================================

Release 1.3 is release 1.2's function, single capture and ``ID`` 0x0BBF0002 included, in new base
layers at both levels. Its job is power: the block's power on the sample stream at the typical
corner had to come down by 5%, from 195.76 mW to at most 186.0 mW, with every stream, the latency
and the footprint of release 1.2. It signs off at 179.57 mW, 8.3% below release 1.2.

Run 018 is the working build: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the layouts of
both levels, then both levels again with ``--record`` after the top's spare clusters were raised to 36. It
gave ``SIGNOFF PASS bbf_lane`` (29 passed) and ``SIGNOFF PASS bbf_top`` (30 passed), and every own check, the views, the view
check, the footprint check and its self-test passed. Run 019 is the release run, ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a clean checkout of ``a3983e7`` with an empty build folder.
Every step passed in 33 minutes: ``SIGNOFF PASS`` for both levels with the release bars, the lock and
the record compared, every own check, the views and their check, the spare list, the footprint
check and its self-test, and the power at three corners. Its routed DEFs of both levels are byte
for byte those of run 018.

.. code-block:: text

   SIGNOFF PASS bbf_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  crossings    11 of 11 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  bench        17 of 17 items passed, 72 s
   PASS  electrical   19 of 19 items passed, 74 s
   PASS  slack        45 of 45 items passed, 76 s
   PASS  rtl          6 of 6 items passed, 82 s
   PASS  power        5 of 5 items passed, 149 s
   PASS  ir           2 of 2 items passed, 260 s
   PASS  lvs          11 of 11 items passed, 476 s
   PASS  drc          3 of 3 items passed, 575 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bbf_top: 31 passed; not applicable: frozen, rebuilt, faults

   LATENCY 18 core cycles, 187187 words (17 core periods from the read edge to the write edge)
   PASS top    flops on chains              10290 on chains, 10290 in the netlist
   PASS stream identity: 0 of 48 checks failed
     CHECK func slow worst setup slack (ns)              0.421  limit >=0      PASS
     CHECK func fast worst hold slack (ns)               0.018  limit >=0      PASS
     CHECK slow core_clk insertion (ns)                  2.021  limit <=5.1    PASS
     CHECK slow core_clk skew, all core flops (ns)       0.314  limit <=0.7    PASS
   BOUNDARY CHECK PASS
   VIEWS CHECK PASS
   SPARE LIST TEST PASS
   FOOTPRINT PASS
   FOOTPRINT SELF-TEST PASS
   CORNER POWER PASS, figures in build/corner_power/corner_power.tsv

.. image:: 018-bbf_lane_routed.png
   :alt: routed lane of run 018, 1303 x 741 um, SRAM walls at both ends and the logic between

.. image:: 018-bbf_top_routed.png
   :alt: routed top of run 018, 5796 x 1164 um, four lanes in a row between the north and south bands

Correlation of the extractions
------------------------------

Runs 016 and 017 found that the layout's own extraction gave the clock wires about half the
sign-off's resistance at equal capacitance. Both extractions read the same rules file and take
every metal's resistance from its table, so they part on the vias alone. The platform's wire
settings give each via layer a tenth of the technology LEF's resistance (2 ohm for Via1 to Via4,
0.4 and 0.22 ohm for the top vias), and ``set_layer_rc`` writes that into the database, where the
layout's extraction reads a via's resistance. The sign-off sets the cut layers back to the LEF's
20 ohm. About 0.16 vias sit on each micron of routed wire, so the vias carry nine tenths of all
wire resistance, and the layout's lane came out at 0.21 of the sign-off's total resistance.
The clock's non-default rule only doubles the spacing, so it changes coupling and not resistance.

.. list-table:: Resistance by layer
   :header-rows: 1

   * - Layer
     - Estimates before
     - Layout extraction before
     - Sign-off extraction
     - Both, release 1.3
   * - Metal1
     - 8.55 ohm/um
     - 0.6875 ohm/um (rules)
     - 0.6875 ohm/um (rules)
     - 0.6875 ohm/um
   * - Metal2 to Metal5
     - 2.54, 1.54, 0.63, 0.68 ohm/um
     - 0.44 ohm/um (rules)
     - 0.44 ohm/um (rules)
     - 0.44 ohm/um
   * - Via1 to Via4
     - 2 ohm
     - 2 ohm (database)
     - 20 ohm (LEF)
     - 20 ohm
   * - TopVia1, TopVia2
     - 0.4, 0.22 ohm
     - 0.4, 0.22 ohm
     - 4.0, 2.2 ohm
     - 4.0, 2.2 ohm
   * - wire estimate, clock and signal
     - 2.49 and 2.07 ohm/um
     -
     - lane 3.6 and 3.6, top 2.8 and 1.75 ohm/um over routed length
     - lane 3.6 and 3.6, top 2.8 and 1.8 ohm/um

The fix is in the flow's corner settings. Every via layer takes the LEF's resistance per cut and
every metal the rules' value, in the estimates and in the database that the final extraction
reads, at each corner. The wire estimates before routing take each level's resistance per micron
from the sign-off's extraction. The detailed placement step loads the platform's values again,
so the repair after it now loads the corrected ones first.

.. list-table:: Clock resistance from the root, typical corner, sign-off / layout (ohm)
   :header-rows: 1

   * - Pin
     - Release 1.2 layouts
     - After the fix
   * - top, capture SRAM 0 clock
     - 9098 / 5103
     - 7160 / 7144
   * - top, lane 0 clock pin
     - 6354 / 3588
     - 4443 / 4434
   * - lane, gain SRAM clock
     - 3857 / 1561
     - 2467 / 2458
   * - lane, mean over the clock leaves
     - 4015 / 1506
     - 2958 / 2951

``make correlation`` times each level's routed DEF twice at the slow and fast corners in both
modes, on the layout's own extraction and on the sign-off's, and compares the clock arrival at
every register and macro clock pin and the worst setup and hold slack with the sign-off's figures.
The "before" rows are the layouts of release 1.2 against run 017, and the "after" rows are run 018.

.. list-table:: Layout against sign-off (arrival in ps, slack layout / sign-off in ns)
   :header-rows: 1

   * - Level, corner
     - Arrival before
     - Arrival after
     - Setup after (func, shift)
     - Hold after
   * - lane, slow
     - -43.7
     - +15.1
     - 0.421 / 0.427, 27.118 / 27.168
     - 0.214 / 0.188 (**+26.6 ps**)
   * - lane, fast
     - -55.7
     - +4.5
     - 2.383 / 2.399, 28.747 / 28.763
     - 0.030 / 0.022
   * - top, slow
     - -248.2
     - +29.6 (**over 20**)
     - 0.560 / 0.615 (**-55.2 ps**), 1.865 / 1.904
     - 0.157 / 0.142
   * - top, fast
     - -239.8
     - +12.5
     - 3.637 / 3.641, 3.637 / 3.641
     - 0.018 / 0.014

Before the fix, the layout read the capture SRAMs' and the lanes' clock pins 77 to 206 ps early at
the fast corner. After it, every pin at the fast corner is within 12.5 ps, and the check passes at
the fast corner at both levels, where hold binds. It fails at the slow corner, where what is left
of the difference is capacitance. On the same layout and rules, the layout's extractor gives 7 to
8% more capacitance on clock nets and 2 to 4% more on signal nets, keeping far more of it as
coupling. Reading the DEF instead of the database gives the same figures, and no setting of the
extraction removes it, so the slow corner's scaling of 1.12 brings the top's clocks up to 29.6 ps
late against the limit of 20 ps, its worst setup 55.2 ps low against 50 ps, and the lane's slow
hold 26.6 ps high against 20 ps.
Both misses leave the layout pessimistic. They stay in ``signoff/pending``, and the check is kept
strict against the sign-off's own figures. A further part of the lane's shift-mode setup gap (up to
56 ps at the ``ready`` output with 27 ns of slack, in the branch that first measured it) comes from
the layout's timer derating the clock path of a port register, which the sign-off's timer does not.

The hold margin of both levels is now 0.1 ns ("Antares-BBF specification", section "Parasitics and
hold margin"). The top's 0.3 ns went, and with it almost all of the top's hold buffers.

.. list-table:: Hold buffers and sign-off slack
   :header-rows: 1

   * - Build
     - Lane hold buffers
     - Top hold buffers
     - Lane setup / hold (ns)
     - Top setup / hold (ns)
   * - release 1.2 (margins 0.1 and 0.3 ns, run 017)
     - 196
     - 2808
     - 0.419 / 0.055
     - 0.286 / 0.024
   * - release 1.3 (0.1 and 0.1 ns, run 018)
     - 192
     - 115
     - 0.427 / 0.022
     - 0.615 / 0.014

Power
-----

We measured first. The sign-off's power report by instance of run 017 (``scripts/power_breakdown.py``)
showed a flop that does not load still costing 4.6 to 6 uW of clock-pin power at 137.5 MHz, against
8.5 to 10 uW for one that loads every cycle. Only the lane's configuration bank and the top's
fill-mask words were behind a clock gate. The largest idle groups were the gain pipe's value store
(448 flops, 2.40 mW a lane, loaded in one cycle of nine), the kick and sample FIFO storage (520 and
392 flops, 2.59 and 1.81 mW, each entry written in one cycle of eight), and the top's 2808 hold
buffers from its 0.3 ns margin (1.12 mW).

.. list-table:: One lane by group, typical corner, workload window (mW)
   :header-rows: 1

   * - Group
     - Release 1.2 (run 017)
     - Release 1.3 (run 018)
   * - SRAMs (state 6.89, kick parameters 4.95, gain 3.05, covariance 1.75)
     - 16.63
     - 16.65
   * - flops
     - 14.11 (state path 8.71, gain pipe 4.15, controller 0.75)
     - 12.03 (state path 8.76, gain pipe 2.35, controller 0.39)
   * - logic
     - 6.48
     - 6.73
   * - clock tree (298 and 336 cells)
     - 3.17
     - 2.67
   * - repair buffers
     - 2.42
     - 1.81
   * - hold buffers (196 and 192)
     - 0.05
     - 0.06
   * - clock gates (1 and 12)
     - 0.00
     - 0.04
   * - total
     - 42.93
     - 40.08

.. list-table:: Top's own cells by group, typical corner, workload window (mW)
   :header-rows: 1

   * - Group
     - Release 1.2 (run 017)
     - Release 1.3 (run 018)
   * - flops
     - 13.18 (kick FIFO 3.37, sample FIFO 2.95, merge 2.38, distributor 2.07, registers 1.15)
     - 10.50 (sample FIFO 2.41, kick FIFO 2.33, merge 2.28, distributor 2.00, registers 1.10)
   * - clock tree
     - 4.64
     - 3.64
   * - repair buffers
     - 3.58
     - 3.70
   * - hold buffers
     - 1.12 (2808 cells)
     - 0.03 (115 cells)
   * - logic
     - 0.98
     - 0.74
   * - capture SRAMs
     - 0.42
     - 0.42
   * - clock gates (13 and 39)
     - 0.03
     - 0.10
   * - total
     - 24.04
     - 19.24

Every SRAM access is one that the function needs. The state, gain and kick-parameter SRAMs are
read in 90.6% of core cycles (a sample in 104 of 114.5), the state SRAM is written back in the
same share, the gain SRAM is written by 10.0% of cycles (the refreshes), and the covariance SRAM is
enabled in 20.1% (a read and a write per refresh). The one-port covariance SRAM holds its write
enable high while disabled in about 70% of cycles, which the SRAM's model charges 1.5 pJ a cycle
instead of 0.3 pJ, about 0.1 mW a lane. We left it, because the change is small and touches the
memory control.

Each fix and what the sign-off gave for it:

.. list-table:: Fixes
   :header-rows: 1

   * - Fix
     - Measured at the sign-off
   * - clock gates in the lane: the value store, bunch and lead copies by load slot (8 gates), the tap queue, ``cfg_rdata`` and ``memory_hold``
     - lane 42.93 to 40.07 mW, value store 2.40 to 0.89 mW, lane clock tree 3.17 to 2.61 mW (branch build with release 1.2's flow settings)
   * - clock gates in the top: the FIFO storage by entry (16 gates), the register port, the capture and the distributor's counters (26 gates in all)
     - top's own cells 24.28 to 19.43 mW, FIFO storage 4.42 to 2.83 mW, top clock tree 4.76 to 3.23 mW (branch build, lanes of release 1.2)
   * - the sign-off's resistances in the layout and a hold margin of 0.1 ns at the top
     - top hold buffers 2808 to 115, 1.12 to 0.03 (115 cells) mW
   * - all together (run 018)
     - 179.57 mW for the block, 4 x 40.08 mW lanes and 19.24 mW in the top

Registers that load in nearly every cycle (the state path's pipeline, the FIFOs' input and output
registers, the multipliers' operands and products, the top's lane read-back registers) stay
ungated. The clock tree's structure was left as the tree builder makes it, since gating shrank it
at both levels. Cell sizes on paths with slack were not recovered.

.. list-table:: Power by corner, block (mW, ``make corner-power``)
   :header-rows: 1

   * - Corner
     - Release 1.2 (run 014 layouts)
     - Release 1.3 (run 018)
   * - slow
     - 162.67
     - 150.62
   * - typical
     - 195.75
     - 179.57
   * - fast
     - 244.09
     - 224.13

The gates were planned after a review of the plan against the specification alone (review rows 30
to 37). Every gated register loads the same value in every cycle as before. The gated netlists are
proved equal to release 1.2's RTL, the top's from any power-up at its ports and the lane's with the
gates read as load enables, and neither pairs the registers one to one with the RTL. The locked
bench, stream identity (48 of 48), the drop checks, the latency (18 cycles on 187,187 words) and the
four-state check pass.

Spare cells
-----------

The top's clusters now stand amid the cells of its register file, register port, capture, merge and
distributor, grouped by k-means, and each holds two multiplexers and two buffers. The first build
with one cluster in 800 logic cells placed only 13 at the gated top, and left distributor flops
650 um from a spare, so the top keeps 36 clusters.

.. list-table:: Farthest top flop from the nearest free spare of each kind (um)
   :header-rows: 1

   * - Kind
     - Release 1.2 (run 017, after its change)
     - Release 1.3 (run 018)
   * - inverter
     - 343
     - 295
   * - NAND
     - 672
     - 292
   * - NOR
     - 514
     - 289
   * - multiplexer
     - 892
     - 284
   * - buffer
     - 516
     - 299
   * - flop
     - 513
     - 304

Footprint
---------

Both levels' LEFs match the pin tables of release 1.2 (``make footprint``), which ``make
footprint-selftest`` shows failing on one moved pin. The first layouts of the gated RTL moved 223
of the top's 233 pins, because the pin placer works from the placement, and shrank the lane to
1282.56 um wide, because the outline follows the cell area. The layouts now place every pin from
the tables and keep the lane's outline. The lane's logic then takes 50.9% of its core at the
floorplan, against 52.3% in release 1.2 and the 52% target, within the check's 2%.

What failed or went unchecked
-----------------------------

- The top's first full sign-off in run 018 failed two items. The RTL check read the FIFO storage,
  written one entry per gated block, as a memory cell, so the storage is now declared as packed
  words. A buf_1 that timing repair left on 600 um of the band read 1.17 ns and, after the first
  fix, 1.004 ns against the 1.0 ns bound, so the top repairs transitions to 20% below the bound,
  again after the timing repair at global routing, and without buf_1.
- A sign-off of the top after the lane's GDS had been written again by the layout (with the same
  DEF) failed ``levels``, ``drc`` and ``lvs``: no run of the lane had judged that GDS, so the lane's
  SRAM shapes were checked as the top's, and 6144 zero-area Metal1 pin shapes inside the SRAM
  macros were off the 5 nm grid. The lane was signed off again on the same GDS, and the top passed.
- The correlation check fails at the slow corner at both levels (above), and is listed.
- Three new mutants of the lane survive: each holds the ``cfg_rdata`` gate open, so the register
  reloads between accesses, which no port shows while the top reads it only with the acknowledge.
  The lane is not equal from reset under them, so they are listed.
- The proofs against release 1.2 do not pair registers one to one, hold ``scan_en`` at 0 and take
  an edge at which a reset ends as settled.
- The top's DRC runs without the kit's extra rules and without density, as before, and the GDS has
  no fill.
