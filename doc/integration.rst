Antares-BBF integration notes
=============================

The chip places ``bbf_top`` as one hard macro.
It contains the four lanes (``bbf_lane`` as ``u_lane0`` to ``u_lane3``), the top logic and the two capture SRAMs, and its GDS holds the lanes and all 18 SRAMs.
The chip therefore needs the views of the top alone, and the lane's views serve a flat analysis only.
The block is a strip of 5796.48 by 1164.24 um with the ADC receiver on its north edge, the DAC driver on its south edge, and the chip's clocks, resets, register master and test controller on its west edge.
It takes one supply pair (VDD and VSS, 1.20 V nominal) and three mutually asynchronous clocks.

Release 1.9 is release 1.8's block with a cleared ``CAPTURE_CTRL[0]`` ending the capture's wait for a grow-damp marker, so that a later capture started without ``CAPTURE_CTRL[2]`` arms no open-loop phase (the specification, section "Open-loop phase").
What changes for the chip:

- Resets: ``sample_rst_n`` must be held for at least 48 ns, up from 33 ns, so that a flush outlasts the last word's crossing of the sample FIFO where both of its synchronizers resolve an edge late (the specification, section "Minimum lengths"). The longest minimum length, which the chip holds at power-up, stays the 160 ns of ``core_rst_n`` and ``reg_rst_n``.
- Software and ports: nothing else. ``ID`` still reads 0x0BBF0003. A capture started with ``CAPTURE_CTRL[2]`` = 0 after a grow-damp wait that software ended by clearing ``CAPTURE_CTRL[0]`` now reads ``STATUS[3]`` = 0, and every kick is sent as the fill mask gives.
- Both tops are laid out anew from the netlist, with release 1.8's footprints (``make footprint``): every layer of their GDS changes, and the timing views, the spare cells and the power are those of the new layouts. The strip: worst setup slack +0.360 ns at 6.65 ns on a capture SRAM read, hold +0.068 ns, 183.58 mW at the typical corner (153.55 and 228.86 mW at slow and fast), and 50 spare clusters, the farthest top flop 277 to 297 um from a free spare of each kind. The derivative: setup +0.322 ns, hold +0.032 ns, 183.96 mW (153.86 and 229.27 mW), 56 clusters, 231 to 245 um (run 034). The derivative's two keep-outs in its column (the specification, section "Two-row floorplan") lie inside the block, and its outline, pins and obstruction layers stay those of its footprint.
- The strip's timing views agree with the sign-off within 6.1 ps on every port, and the derivative's within 5.6 ps.

Release 1.8 is release 1.7's block with the flush clearing the sample FIFO's output valid at its first edge, so that no word reaches the distributor while a flush is asserted (the specification, section "Resets").
What changes for the chip:

- Software and ports: nothing. ``ID`` still reads 0x0BBF0003. After a flush, ``DROP_COUNT`` no longer counts the word that the FIFO's read register held as the flush asserted, and dealing resumes at the first marker that arrives at least 48 core cycles after the last word dealt, also when a marker stood in that register.
- Both tops are laid out anew from the netlist, with release 1.7's footprints (``make footprint``): every layer of their GDS changes, and the timing views, the spare cells and the power are those of the new layouts. The strip: worst setup slack +0.242 ns at 6.65 ns on a register read, hold +0.037 ns, 183.49 mW at the typical corner (153.47 and 228.73 mW at slow and fast), and 50 spare clusters, the farthest top flop 309 to 336 um from a free spare of each kind. The derivative: setup +0.274 ns, hold +0.050 ns, 183.95 mW (153.88 and 229.25 mW), 57 clusters, 208 to 232 um (run 032).
- The strip's timing views agree with the sign-off within 7.1 ps on every port, ``scan_en`` in shift included.

Release 1.7 is the block of releases 1.5 and 1.6 with three faults of its RTL mended, for both chips: a grow-damp start survives a flush, the flush and the sample FIFO's write stop assert at clock edges, and the capture takes a core reset that asserts at a core edge (the specification, section "Release 1.7: resets that assert at clock edges").
What changes for the chip:

- Software and ports: nothing. ``ID`` still reads 0x0BBF0003, and the minimum reset lengths stand. The core sees a flush two core edges after ``sample_rst_n`` falls, the sample port writes into the FIFO until the second sample edge after it, and ``CAPTURE_CTRL`` and the capture clear two core edges after ``core_rst_n`` falls (section "Resets").
- A single grow-damp capture always completes, also across a flush, so software that polls ``STATUS[2]`` for it is sure to see it fall.
- The strip is laid out anew from its netlist with release 1.4's footprint: outline, pins, pin order, supply pins and obstruction layers (``make footprint``). Every layer of its GDS changes, and the timing views, the spare cells and the power are those of the new layout: worst setup slack +0.226 ns at 6.65 ns on a capture SRAM read (release 1.5's changed top: +0.103 ns), hold +0.080 ns, 183.60 mW at the typical corner (153.55 and 228.85 mW at slow and fast), and 50 spare clusters, the farthest top flop 237 to 254 um from a free spare of each kind (run 030).
- The derivative is laid out anew with release 1.6's floorplan and its own pin table.
- The strip's timing views time ``scan_en`` in shift mode at slow 13.2 ps optimistic against the sign-off (the project's views check allows 10 ps; run 030), every other port within 10 ps; a chip that times scan shift through the views keeps that much margin on ``scan_en``.

Release 1.6 adds a second layout of release 1.5's block, ``bbf_top_2x2``, for the two-plane chip's slot of 3200 x 2000 um, with the lanes in two rows; section "Two-plane chip: the derivative ``bbf_top_2x2``" gives what that chip needs, and the rest of these notes describes the strip, which stays the one-plane chip's block.

Release 1.5 is release 1.4 with a grow-damp measurement: a capture start with ``CAPTURE_CTRL[2]`` set sends every kick as 0 for ``GROW_TURNS`` dealt turns from the next marker and records one bunch from that marker on (the interface specification, sections "Top registers", "Grow-damp measurement" and "Requests that meet").
It is made on release 1.4's routed top: no logic cell of release 1.4 moved or went, and the lane is release 1.4's.
What changes for the chip:

- ``ID`` reads 0x0BBF0003, and software finds ``GROW_TURNS`` at 0x0008, ``CAPTURE_CTRL[2]`` and ``STATUS[3]``. With ``CAPTURE_CTRL[2]`` = 0 every port and register behaves as in release 1.4.
- The footprint is release 1.4's: outline, pins, pin order, supply pins and obstruction layers (``make footprint`` on the changed top, and the sign-off's frozen table against release 1.4's routed top).
- The timing views are built anew from the changed top (the views check passes). Its worst setup slack at 6.65 ns is +0.103 ns (release 1.4: +0.541), on a register read path, and its hold slack +0.097 ns; no port's budget changes.
- The power at the typical corner is 183.45 mW (release 1.4: 183.29 mW), within the ceiling of 188.2 mW; slow and fast 153.47 and 228.65 mW.
- The 50 spare clusters of release 1.4 stay free, and the farthest top flop lies 276 to 285 um from a free spare of each kind.
- The base layers change where the new cells stand, in the north band between the register port and the merge and in the channel between the lanes. The GDS of the changed top replaces release 1.4's; a per-layer XOR lists the masks that change (run record "Release 1.5").

Release 1.4 is release 1.3's function at a core clock of 150 MHz, signed off at 6.65 ns, and it runs at 137.5 MHz as well.
It takes release 1.3's place in the chip with the same footprint: the top's and the lane's outlines, pins, supply pins and obstruction layers are those of release 1.2 (``make footprint``).
What changes for the chip:

- The core clock may run at up to 150 MHz, with the same 0.22 ns setup and 0.05 ns hold uncertainty. The sample clock, the register clock and scan shift do not change.
- The timing views are built anew from the new layouts, and the hand-off SDCs give the core clock at the sign-off period. Timed at 7.272 ns they only gain margin.
- Inside the block the register bus gives the top 60% of the core period at the lane pins, so the lane's views and budgets differ from release 1.3's on ``cfg_*``. The chip sees no lane pin.
- The reset ports are bounded at 6.4 ns to the reset synchronizers (7.0 ns in release 1.3).
- The plain SDC views give each clock its arrival at the pin as source latency (section "Port timing"), and the register port's inputs also hold against a flop clocked at the ``reg_clk`` pin.
- The power on the sample stream rises with the core clock (section "Workload power"), within the ceiling of 188.2 mW at the typical corner, and the static drop follows it.

Release 1.3 is release 1.2's function in new base layers at both levels, built to cut the block's power.
It takes release 1.2's place in the chip without a change: the top's outline, its pins (names, layers, shapes and positions), its supply pins and its obstruction layers are those of release 1.2, and so are the lane's outline and pins (``make footprint``).
What changes for the chip is the power (section "Workload power"), the timing views, which are built anew from the new layouts, and the spare cells, which stand in new places (section "Spare cells").
Registers that load under an enable are now clocked through clock gates, so a metal-only change must take a new flop's clock from a free leaf of the tree.

Tables name the run that made them.
Those of runs 018 and 019 are release 1.3's, and those of earlier runs hold for release 1.3 where the table's subject did not change (the supply grid and the pins) and are release 1.1's otherwise.
Run 014 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``05ef577``, and run 015 the release run, whose layouts are the same.
The supply grid and the pin tables are unchanged since run 010.
Figures that rest on an abstract or typical-only model, or on our own arithmetic, are marked as estimates.
The worst paths behind the timing figures, with their margins, are in the run record "Final paths and margins of the signed-off layouts".


Outline and pins
----------------

The block is placed in R0, the orientation its pins are planned for.
Its abstract blocks Metal1 to TopMetal2 over the whole outline.
The chip routes no signal or supply across it and reaches the pins at the edges only.
Signal pins stand on Metal4 on the north and south edges and on Metal5 on the west edge, and the east edge has none.
The sample and kick pins lie in a span of 300 um centred on the middle channel, between lanes 1 and 2.
The west pins lie between the two capture SRAMs.

The footprint check (``make footprint``) compares the LEF abstract of each level with a table written from the abstract of release 1.2 (``tests/footprint/``).
It compares the macro's class, size and origin, every pin by name with its direction and use, the layer and rectangle of each port shape, and the layers that the obstructions cover, supply pins included.
A missing, added, moved or relayered pin, a changed outline or obstruction layer, or a file that cannot be read in full fails the check, and ``make footprint-selftest`` shows it failing on one moved pin.
The layouts place every signal pin from the same tables, and the lane keeps its outline from its table.

The tables below are written by ``scripts/pin_table.py`` from the top's LEF of run 010.
They must be written again whenever the LEF changes, and the script stops on any pin it cannot read.

.. include:: integration_pins.rst


Power
-----

Supply nets
~~~~~~~~~~~

The block has one net pair, VDD and VSS.
Inside the block each SRAM's periphery supply and its array supply (VDDARRAY) join VDD.
No array supply leaves the block, and the arrays always run at the core voltage.

.. list-table:: Supply grid (run 010)
   :header-rows: 1
   :widths: 8 12 12 24 14 30

   * - Level
     - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - top
     - TopMetal2
     - east-west
     - 4.0, VSS 8.0 above its VDD
     - 45.36 a pair
     - the block's supply pins, across the die
   * - top
     - TopMetal1
     - north-south
     - 2.2, spacing 4.0
     - 30.0
     - outside the lanes, joined to the TopMetal2 straps
   * - top
     - Metal5
     - east-west
     - 1.8, spacing 1.98
     - 15.12
     - over the capture SRAMs, joined to their Metal4 bars
   * - lane
     - TopMetal1
     - north-south
     - 2.2, spacing 4.0
     - 30.0
     - the lane's supply pins (43 of each net), crossed by the top's TopMetal2
   * - lane
     - Metal5
     - east-west
     - 1.8, spacing 1.98
     - 15.12
     - over the two one-port SRAMs
   * - both
     - Metal1
     - east-west
     - 0.44
     - row
     - rails along the rows

The turned two-port SRAMs of a lane are reached from the TopMetal1 straps by via stacks onto their Metal4 bars.

Connection to the chip grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 26 VDD and 26 VSS straps on TopMetal2 are the block's only supply pins.
TopMetal2 is the kit's top metal, and the abstract blocks it everywhere else, so the chip joins each strap at its ends, 3.84 um inside the west and east edges.
The chip must feed every strap at both ends.

The top's sign-off analysis feeds the block at exactly those points, at both ends of every strap (``signoff/bbf_top.feed.toml``, written by ``scripts/strap_feed.py`` from the top's LEF).
The drop along the 5.8 mm straps is therefore part of the block's figure, and the chip's share ends at the strap ends.
A chip that feeds the straps at one end only doubles the path along them, and that case was not analysed.

IR budget
~~~~~~~~~

The specification's limit of 3% static drop per rail is the block's own.
A lane flop sees the top's drop to the lane's pins plus the lane's drop from them, so the limit is shared out between the two levels, 1.5% for the lane and 1.5% for the top, and their sign-off limits are those shares.
The two drops add up to 0.97%, within the block's 3%.
The drop of the chip's grid to the ends of the block's straps is the chip's, outside this limit.

.. list-table:: Static drop per rail, worst of VDD and VSS (run 014, typical corner, stream power)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Limit
     - Drop
     - Feed
   * - lane, from its TopMetal1 pins to its cells
     - 1.5%
     - 0.040% (0.48 mV)
     - all 43 straps of each net
   * - top, from the strap ends to its cells and the lane pins
     - 1.5%
     - 0.93% (11.2 mV)
     - both ends of each TopMetal2 strap
   * - block, lane and top added
     - 3%
     - 0.97%
     -

Workload power
~~~~~~~~~~~~~~

The sign-off analyses power at the typical corner (1.20 V, 25 C), and ``make corner-power`` repeats that analysis at the slow and fast corners with the same activity.
The activity is that of the testbench's ``workload`` run over the 26.6 us in which its sample stream runs, from the first word to the last, which is the block's operating load.
The set-up and read-back around the stream are left out.
The lanes count four times with the figure of one lane's own analysis, whose activity comes from the same run and window through the level above.

.. list-table:: Power on the sample stream, typical corner (release 1.3 from run 018, release 1.2 from run 017)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Part
     - Total 1.3 (mW)
     - Total 1.2 (mW)
     - Clock tree 1.3 (mW)
     - Clock tree 1.2 (mW)
     - SRAMs (mW)
     - Leakage 1.3 (mW)
   * - one lane
     - 40.08
     - 42.93
     - 2.67
     - 3.17
     - 16.65
     - 0.019
   * - top cells and capture SRAMs
     - 19.24
     - 24.04
     - 3.64
     - 4.66
     - 0.42
     - 0.031
   * - block
     - 179.57
     - 195.76
     - 14.32
     - 17.35
     - 67.02
     - 0.107

Release 1.3 draws 16.2 mW less than release 1.2, mostly because registers that load under an enable no longer clock in every cycle, and because the top lost the 2808 hold buffers of its former 0.3 ns margin.

The activity comes from a simulation without cell delays, which leaves out glitch power.
The leakage includes that of the decap cells.

At the slow and fast corners each level is analysed on its routed layout with that corner's extracted parasitics and the cell and SRAM Liberty of that corner (the SRAMs at -55 C for the fast corner, the kit's nearest to -40 C).
The activity is the sign-off's own, from the same run and window, so the switching rates are those of the 137.5 MHz stream at every corner.
The typical figures of this analysis must come within 1% of the sign-off's, and they agree to 0.01 mW.

.. list-table:: Power on the sample stream by corner, mW (run 018 layouts, ``make corner-power``)
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Part
     - Corner
     - Internal
     - Switching
     - Leakage
     - Total
   * - one lane
     - slow
     - 26.19
     - 7.31
     - 0.024
     - 33.53
   * - one lane
     - typical
     - 31.19
     - 8.87
     - 0.019
     - 40.08
   * - one lane
     - fast
     - 39.55
     - 10.61
     - 0.065
     - 50.22
   * - top cells and capture SRAMs
     - slow
     - 10.36
     - 6.11
     - 0.023
     - 16.50
   * - top cells and capture SRAMs
     - typical
     - 12.16
     - 7.05
     - 0.031
     - 19.24
   * - top cells and capture SRAMs
     - fast
     - 15.19
     - 7.96
     - 0.111
     - 23.26
   * - block
     - slow
     - 115.13
     - 35.37
     - 0.120
     - 150.62
   * - block
     - typical
     - 136.93
     - 42.53
     - 0.108
     - 179.57
   * - block
     - fast
     - 173.38
     - 50.38
     - 0.372
     - 224.13

Release 1.2 drew 162.67, 195.75 and 244.09 mW at the three corners (run 014 layouts).

The fast corner draws the most, 224 mW, because its lower thresholds and higher supply raise the internal power of every switching cell.
The drop was analysed at the typical power only.

Decoupling
~~~~~~~~~~

Decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) fill the free sites of each lane's rows and part of the top's bands.
Their capacitance comes from the cells' transistor netlists at the typical corner ("Antares-BBF specification", section "Decoupling").
One core cycle draws a charge of P T / V at the stream power, and the decap stores C V.

.. list-table:: Decoupling capacitance and the charge of one core cycle (run 014, typical corner)
   :header-rows: 1
   :widths: 22 14 14 16 17 17

   * - Part
     - Decap cells
     - Capacitance (nF)
     - Power (mW)
     - Charge per cycle (nC)
     - Stored charge (nC)
   * - one lane
     - 19,548
     - 0.634
     - 42.93
     - 0.260
     - 0.761
   * - top
     - 35,679
     - 1.250
     - 24.04
     - 0.146
     - 1.500
   * - block
     - 113,871
     - 3.786
     - 195.75
     - 1.186
     - 4.543

The block stores about 3.8 core cycles of charge in its decap, a lane 2.9 and the top 10.3.
The decap is an estimate from the cells' gate capacitance alone. The wells, the SRAM arrays and the idle logic add to it and were not counted, and no dynamic drop was analysed.


Clocks
------

.. list-table:: Clock pins (run 014)
   :header-rows: 1
   :widths: 14 14 12 12 24 24

   * - Pin
     - Period, functional (ns)
     - Period, shift (ns)
     - Flops
     - Insertion at slow (ns)
     - Insertion at fast (ns)
   * - ``core_clk``
     - 7.272 (6.65 from release 1.4)
     - 40
     - 9,660
     - 2.05 to 2.44
     - 0.88 to 1.03
   * - ``sample_clk``
     - 8.006
     - 40
     - 542
     - 0.63 to 0.81
     - 0.30 to 0.33
   * - ``reg_clk``
     - 40
     - 40
     - 87
     - 0.53 to 0.61
     - 0.24 to 0.27

Insertion delay runs from the clock pin to the clock pins of the flops.
The figures are late arrivals with the 5% derate of the constraints, at 1.08 V and 125 C (slow) and at 1.32 V and -40 C (fast).
The core clock figures come from the flat timing check across both levels, over the 1920 core flops of the top and the 1935 of each lane.
The sample and register clock figures come from the layout's clock report of the routed top at slow, and at fast from the early and late arrival at the reference registers of the sign-off, so the fast range is an estimate.
SRAM clock pins and clock gates are not counted as sinks.

In that check the core tree reaches the four lane clock pins at 1.37 to 1.49 ns (slow) and 0.60 to 0.65 ns (fast).
Each lane adds its own tree, and the top clocks its core flops at about the same total.
The skew over all core flops is 0.37 ns at slow and 0.14 ns at fast, and inside one lane 0.14 ns and 0.06 ns.
The chip's tree ends at the block's clock pins, and to balance them against its own flops it takes the insertion above as the delay behind each pin.
The Liberty views carry that delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin, which a clock tree tool reads.
Those arcs are an estimate from the abstract, and the flat figures above are the ones to balance against.

The flat check reads the layout's own extraction.
Read with the sign-off extraction, the mean late arrival over all core flops is 2.335 ns at slow and 1.111 ns at fast (the boundary check of run 014).

The constraints take 0.22 ns of setup uncertainty and 0.05 ns of hold uncertainty on each clock, and the jitter that the chip delivers at the pins must fit in them.


Port timing
-----------

Each data port is sampled or launched on the rising edge of its clock.
The sample and kick ports are timed against ``sample_clk``, the register port against ``reg_clk``, and each scan chain against the clock of its domain.
The budgets count from the mean clock arrival at the block's port registers, not from the clock pin ("Antares-BBF specification", section "Clock tree").
Seen from the chip, the reference edge therefore lies after the edge at the clock pin by the arrival below.
A maximum budget counts from the late arrival at the reference register and a minimum budget from the early one.
The plain SDC views hold these figures folded into every budget.
From release 1.4 they also give each clock its early arrival at the pin behind the sign-off's driver as source latency, which cancels within one clock.
It matters only where one clock launches and another captures, which is ``scan_en`` in the shift mode: timed against the core clock, it also reaches the sample and register registers, whose pins the sign-off reaches 21 and 32 ps after the core clock pin (run 023).
Without it, those arcs came out that much pessimistic through the views.

The register port's inputs also hold against a flop that the chip clocks at the ``reg_clk`` pin itself, with no tree, from release 1.4 on ("Antares-BBF specification", section "Clock tree").
Through the top's slow view such a flop (``sg13g2_dfrbpq_1``, 0.33 ns from clock to output) holds ``reg_wdata[0]`` by 0.730 ns (run 023).
The other inputs keep the budgets in the table below, which count from the reference edge.

.. list-table:: Reference edge of the port budgets, after the clock edge at the driver of the clock pin (run 014)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock
     - Slow, late (ns)
     - Slow, early (ns)
     - Fast, late (ns)
     - Fast, early (ns)
   * - ``core_clk``
     - 2.403
     - 2.174
     - 1.145
     - 1.036
   * - ``sample_clk``
     - 0.793
     - 0.717
     - 0.333
     - 0.301
   * - ``reg_clk``
     - 0.614
     - 0.556
     - 0.266
     - 0.241

The slacks below are the worst of each group in the top's sign-off timing, with setup at the slow corner and hold at the fast corner.
A group's figure is the worst of its ports in the sign-off's port table, as ``make views-check`` lists it.
The lanes enter it as their timing views, which makes the figures of paths that end or start at a lane estimates.
These are the lane scan chains (``scan_in[9:0]`` and ``scan_out[9:0]``) and the reset bound in the shift mode.
Both modes use derates of 0.95 (early) and 1.05 (late) on cells and nets.

.. list-table:: Functional mode (run 014)
   :header-rows: 1
   :widths: 26 12 16 16 15 15

   * - Ports
     - Clock
     - Budget, max and min (ns)
     - Driver or load
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``sample_valid``, ``sample_turn``, ``sample_data``
     - ``sample_clk``
     - input 3.2 and 0.1
     - ``sg13g2_buf_4``
     - +3.393
     - +0.291
   * - ``kick_valid``, ``kick_turn``, ``kick_data``
     - ``sample_clk``
     - output 3.6 and 0.0
     - 10 fF
     - +2.821
     - +0.256
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 22.0 and 0.1
     - ``sg13g2_buf_2``
     - +14.408
     - +0.275
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 22.0 and 0.0
     - 20 fF
     - +15.507
     - +0.343
   * - ``scan_in[9:0]``, ``scan_in[10]``, ``scan_in[11]``
     - core, sample, register
     - input 10.0 and 0.1, hold only
     - ``sg13g2_buf_4``
     -
     - +0.308, +0.407, +0.256
   * - ``scan_out[9:0]``, ``scan_out[10]``, ``scan_out[11]``
     - core, sample, register
     - output 10.0 and 0.0, hold only
     - 10 fF
     -
     - +0.281, +0.861, +0.343
   * - ``scan_en``, ``test_mode``
     -
     - held at 0
     - ``sg13g2_buf_4``
     -
     -
   * - ``core_rst_n``, ``sample_rst_n``, ``reg_rst_n``
     -
     - asynchronous, 7.0 to each synchronizer
     - ``sg13g2_buf_4``
     -
     -
   * - ``core_clk``, ``sample_clk``, ``reg_clk``
     -
     -
     - ``sg13g2_buf_8``
     -
     -

Scan data moves only in the shift mode, where its setup is timed, and the functional mode checks its hold alone.

In the shift mode the three clock pins run at 25 MHz with one waveform, and the tester takes a quarter of the period on each side of a port.
Data inputs have 10.0 ns (max) and 0.1 ns (min) from a ``sg13g2_buf_4``, outputs 10.0 ns and 0.0 ns into 10 fF, and ``test_mode`` is held at 1.

.. list-table:: Shift mode (run 014)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Clock
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``sample_valid``, ``sample_turn``, ``sample_data``
     - ``sample_clk``
     - +28.587
     - +0.291
   * - ``kick_valid``, ``kick_turn``, ``kick_data``
     - ``sample_clk``
     - +28.415
     - +0.256
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - +26.416
     - +0.257
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - +27.556
     - +0.326
   * - ``scan_en``
     - ``core_clk``
     - +16.810
     - +0.425
   * - ``scan_in[9:0]``, ``scan_in[10]``, ``scan_in[11]``
     - core, sample, register
     - +25.116, +28.358, +28.905
     - +0.308, +0.407, +0.256
   * - ``scan_out[9:0]``, ``scan_out[10]``, ``scan_out[11]``
     - core, sample, register
     - +24.551, +26.911, +28.588
     - +0.281, +0.861, +0.343
   * - ``core_rst_n``, ``sample_rst_n``, ``reg_rst_n``
     - none, 7.0 ns to each flop
     - +1.864
     -


Resets
------

The three reset pins are active low and asynchronous to every clock.
Each is released inside the block through a synchronizer in each clock it reaches.
Each is also asserted at once, except that the core side sees ``sample_rst_n``, and the capture sees ``core_rst_n``, from the second core edge after the pin falls, and the sample FIFO stops its writes at the second sample edge after ``sample_rst_n`` falls.
The chip needs no timing between a release and any clock, and the resets can be released in any order.
Each reset must be held for its minimum length while every clock it reaches runs, as given in "Antares-BBF specification", section "Minimum lengths".

At power-up the chip holds all three resets, with the clocks running, for the longest of the minimum lengths, and releases them.
``core_rst_n`` alone also resets the sample domain and the register handshake, and it can stand for all three.
After its release each lane clears its memories ("Antares-BBF specification", section "Clear sweep"), and ``STATUS[0]`` reads 1 once all four are done.

A reset of one domain leaves the others running.
What each clears and keeps is given in "Antares-BBF specification", section "Resets", and its effect on a register access in flight in "Antares-BBF interface", section "Requests that meet".
For the chip it comes to this:

* ``core_rst_n`` returns the registers to their reset values and clears the lane memories again, after which software loads the block again.
* ``sample_rst_n`` flushes both FIFOs and loses the kick words of the samples dealt before it. Dealing resumes at a later turn marker, and software has nothing to do.
* ``reg_rst_n`` clears the register handshake only. An access in flight can be performed without an acknowledge, and the master repeats it, which is safe because writes are idempotent, except a clear of ``DROP_COUNT`` or ``MARKER_ERRORS``, which loses the events counted between the two.

In the scan mode ``test_mode`` takes the reset pins straight to the flops, and the tester holds them still during shift.


Start-up
--------

After the resets the block runs from register writes alone.
Addresses and fields are in "Antares-BBF interface", sections "Top registers", "Lane registers" and "Memory windows".
A lane is reached in its window at 0x1000 (p + 1) or in the broadcast range at 0x8000.

.. list-table:: Register writes that bring the block into operation
   :header-rows: 1
   :widths: 6 34 26 34

   * - Step
     - Register
     - Address
     - Value
   * - 1
     - ``STATUS``, read
     - 0x0001
     - repeat until bit 0 is 1 (all lanes ready)
   * - 2
     - ``COEF_A``, ``COEF_B``, ``PROCESS_NOISE``
     - 0x8001, 0x8002, 0x8003
     - a, b and q, in all four lanes
   * - 3
     - ``WIDE_HI``, then the even ``KPARAM`` address of word n
     - lane window + 0x005, then + 0x600 + 2n
     - r, then {phi, g}, for n = 0 to 103 in each lane
   * - 4
     - ``TURN_LANE``
     - 0x0002
     - position of bunch 0 in the marked word
   * - 5
     - ``FILL_MASK0`` to ``FILL_MASK12``
     - 0x0010 to 0x001C
     - 1 for each bunch to kick
   * - 6
     - ``CAPTURE_BUNCH``, ``CAPTURE_CTRL``, if wanted
     - 0x0005, 0x0006
     - bunch, then 1

The fill mask resets to 0, and no kick leaves the block before step 5.
To start from fixed gains or covariances instead of the swept values, software writes ``GAIN_FREEZE`` = 1 (0x8004), waits for its acknowledge, writes the ``GAIN`` and ``COV`` words, and writes ``GAIN_FREEZE`` = 0.
Once the sample stream runs, the distributor deals from the first turn marker, and ``STATUS[1]`` reads 1.

While the block runs, software must not:

* write ``GAIN`` or ``COV`` words without ``GAIN_FREEZE`` = 1 acknowledged first, because a refresh can overwrite them,
* write a new ``TURN_LANE`` unless losing a turn of kicks is acceptable, because the block drops a whole turn to align again,
* rely on a ``STATE`` write, which the state path can overwrite while the lane streams,
* change ``reg_we``, ``reg_addr`` or ``reg_wdata`` while ``reg_req`` is high, or raise ``reg_req`` before ``reg_ack`` has fallen,
* read ``reg_rdata`` after a write, since its value is then not specified,
* drive ``scan_en`` or ``test_mode`` to 1.

Coefficients, kick parameters and the fill mask can be written while the block runs, and each sample or kick word then uses the old or the new value ("Antares-BBF interface", section "Requests that meet").


Scan
----

The design has full scan with 12 chains, stitched by clock domain after placement.
The RTL and the synthesized netlists tie ``scan_out`` to 0, and only the routed netlists hold the chains.
No chain ends on the first stage of a synchronizer.

.. list-table:: Scan chains (run 014)
   :header-rows: 1
   :widths: 16 20 18 14 32

   * - Chain
     - Ports
     - Clock
     - Flops
     - Flops on the chain
   * - 0 to 7
     - ``scan_in[i]``, ``scan_out[i]``
     - ``core_clk``
     - 967 or 968
     - lane p chains 0 and 1 on 2p and 2p + 1
   * - 8, 9
     - ``scan_in[i]``, ``scan_out[i]``
     - ``core_clk``
     - 960 each
     - top core flops
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - ``sample_clk``
     - 542
     - sample domain
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - ``reg_clk``
     - 87
     - register domain

The chains hold all 10,289 functional flops of the block, and the longest takes 968 shifts, or 38.7 us at 25 MHz.
The lengths are those that the scan-shift check of run 014 found on the routed netlists.
The spare flops (38 in each lane and 35 in the top) are plain flops outside the chains.

For a test, ``test_mode`` is 1 throughout, which takes the reset pins past their synchronizers.
``scan_en`` is 1 to shift and 0 to capture, and it also opens the clock gates for the gated flops to shift.
The three clock pins run at 25 MHz in phase, which is how the shift mode is timed.
In run 014 the shift mode was timed with +1.914 ns of setup slack and +0.034 ns of hold slack flat across both levels.
Capture is timed at 25 MHz only.

No test patterns were generated, and the fault coverage is not known.
The SRAMs have no test access beside the register port (the macros' BIST inputs are tied to 0).
Software can test the lane memories through their register windows, and the capture buffers through the capture.



Spare cells
-----------

Each level holds clusters of spare cells for a change in the metal layers after tape-out ("Antares-BBF specification", section "Spare cells").
A cluster is a tie-low cell, one each of ``sg13g2_inv_2``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2`` and ``sg13g2_dfrbpq_1``, and two each of ``sg13g2_mux2_2`` and ``sg13g2_buf_4``, side by side in one row.
The tie cell holds every input of its cluster low, so the spare flop is held in reset, and every output is open.
The spare cells are outside the scan chains and the synthesized cell counts, and the timing views see them only as unloaded cells.
A new flop must take its clock from a free leaf of the tree, not from one behind a clock gate.

.. list-table:: Spare cells of release 1.3 (run 018)
   :header-rows: 1
   :widths: 14 12 16 58

   * - Level
     - Clusters
     - Spare cells
     - Place of the clusters
   * - ``bbf_lane``
     - 25
     - 200
     - amid the lane's logic, one cluster for every 800 logic cells
   * - ``bbf_top``
     - 36
     - 288
     - amid the register file, register port, capture, merge and distributor; no top flop is farther than 304 um from a free spare of any kind

The exact place of every cell is in ``LEVEL.spares.tsv`` among the views.
Single cells are named ``spare_KIND_N`` and the pairs ``spare_mux_N_0``, ``spare_mux_N_1``, ``spare_buf_N_0`` and ``spare_buf_N_1``, with N the cluster.

Release 1.2 took ten spare cells of its top for single capture ("Antares-BBF specification", section "Release 1.2: single capture in the metal layers"). Release 1.3 has single capture in its base layers, and all of its spare cells are free.
The tie cells of clusters 23 and 24 now also hold inputs of cells in use or of the top's logic, so they are no longer spare either.

.. list-table:: Spare cells in use in release 1.2 (run 016)
   :header-rows: 1
   :widths: 20 20 60

   * - Cluster
     - Cells
     - Use
   * - 21
     - ``spare_buf_21``
     - drives ``bus_wdata[1]`` from the register port to the new register's load multiplexer
   * - 22
     - ``spare_mux_22``, ``spare_nand_22``
     - load of ``CAPTURE_CTRL[1]``, and the enable's hold or clear
   * - 23
     - ``spare_flop_23``, ``spare_mux_23``, ``spare_nand_23``, ``spare_nor_23``, ``spare_buf_23``
     - ``CAPTURE_CTRL[1]``, the stop after entry 255, read-back of bit 1, and the drive of the offset decode
   * - 24
     - ``spare_mux_24``
     - ``CAPTURE_CTRL[1]`` at offset 0x06
   * - 25
     - ``spare_mux_25``
     - scan multiplexer of the new flop on chain 8

The top's spare list of release 1.2 (``build/views-eco1/bbf_top.spares.tsv``) holds the 233 cells left.

A metal-only change that takes a spare cell wires its output to a load, so the list leaves out every spare cell whose output shares a net with another pin.
It also leaves out a tie cell once its net reaches a cell in use or any other logic, and its first line gives the number of cells left out.

Views
-----

``make views`` gathers the views of both levels into ``build/views/`` and writes a manifest of them with their checksums.
LEVEL is ``bbf_top`` or ``bbf_lane``, MODE is ``func`` or ``shift``, and CORNER is ``slow``, ``typ`` or ``fast``.
The views in the first part of the table stand alone, and a chip reads them with nothing else installed.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 24 30 46

   * - File
     - Corner or mode
     - Written by
   * - ``LEVEL.gds``
     -
     - the GDS merge at the end of the layout, with the pin shapes copied onto drawn metal
   * - ``LEVEL.lef``
     -
     - the abstract of the routed design, with every layer up to the top supply layer blocked
   * - ``LEVEL_MODE_CORNER.lib``
     - each mode at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C (SRAMs at -55 C)
     - the timing model of the routed design under the sign-off's constraints and extraction of that mode and corner, in a session of that corner alone, with the check tables of the inputs corrected and the reset arcs added by ``scripts/liberty_arcs.py``
   * - ``LEVEL.MODE.CORNER.sdc``
     - each mode and corner
     - ``scripts/handoff_timing.tcl`` and ``scripts/handoff_ports.tcl``, from the same session, with every budget as a number counted from the clock pins
   * - ``LEVEL.lvs.v``
     -
     - the routed database with the supply pins of every instance, and every filler, antenna diode, tap and decoupling cell that the GDS holds
   * - ``LEVEL.v``
     -
     - the routed netlist, without supply pins, filler cells and antenna diodes, for timing and simulation
   * - ``LEVEL.spares.tsv``
     -
     - ``scripts/spare_list.py``, from the routed DEF: every spare cell not in use, with its cluster, kind, cell and place
   * - ``LEVEL_CORNER.lib``
     - 1.08 V, 1.20 V, 1.32 V
     - the timing model that the layout flow uses, with the layout's constraints and its own extraction
   * - ``LEVEL_CORNER.spef``
     - maximum, nominal and minimum RC
     - the layout flow's extraction of the routed design, with its capacitance unit scaled by 1.12, 1.0 and 0.88
   * - ``LEVEL.MODE.sdc``
     - each mode
     - hand-written, in ``constraints/``, and sourcing the sign-off command's helper

The plain SDC and Liberty views of a mode and corner belong together.
They are built from the routed database of the layout flow, the sign-off's extraction of that corner and the constraints that the sign-off wrote out for that mode and corner (``effective.sdc``), so ``make views`` needs a finished ``make signoff`` of both levels.
The sign-off installation itself is not read.
In the plain SDC the mean clock arrival at the port registers is folded into each input and output delay.
A ``-max`` budget counts from the late arrival at the register that the sign-off names and a ``-min`` budget from the early arrival, and both are moved by the arrival at the clock pin of the side that checks them.
The clock pins are given the slew of the sign-off's clock drivers, and the Liberty view carries the clock tree from there.
Each data input with a budget is given the slew of its sign-off driver at the pin, and its budget holds the driver's delay, edge by edge.
Every budget of the plain SDC is given per edge of the port.
``scripts/handoff_ports.tcl`` then moves each input budget that has a driver, and each output budget, by the difference between the port's slack behind the sign-off's drivers and its slack from the pins, both timed on the routed design.
Behind the drivers means the data drivers of the inputs and the clock drivers together, with the clock pins at the driver's delay.
From the pins means the plain SDC as written, with a ramp at every pin.

The clock drivers matter for every port, not only for the data inputs.
A ramp with the driver's slew at the clock pin reaches the first buffer of the tree with a slower edge than the driver does on the same wire.
In the lane at the slow corner the edge at ``clkbuf_0_clk/A`` is 0.142 ns behind the ramp and 0.114 ns behind the driver, so the registers see the clock 0.009 ns later, counted from the pin.
The Liberty view carries the tree from the ramp.
The input budgets already took this up, because their slacks behind the drivers were timed with the clock drivers in place.
The output budgets had no such correction, and the lane's outputs came out 0.010 to 0.011 ns more pessimistic than the sign-off at the slow corner.
On these ports the timing model gives the routed design's slack from the pins to within 0.002 ns, so the error lay in the plain SDC and not in the model.

The slacks behind the drivers are timed in the session that writes the views.
Its output budgets are not the sign-off's ``-reference_pin`` budgets but plain numbers counted from the clock source, with the late or early arrival at the named register folded in as in the plain SDC.
The reason is that our timer checks an output budget on a reference pin against the register's early arrival, with a credit for the common clock path, where the sign-off takes the late arrival and gives no credit.
On the lane's ``cfg_rdata[0]`` at the slow corner our timer gives 1.960 ns under the sign-off's own constraints (0.762 ns at the register and a credit of 0.021 ns), against the sign-off's 2.021 ns (0.841 ns at the register).
Timed with the plain numbers, the routed design behind the drivers gives every output's slack within 0.003 ns of the sign-off.
Input budgets on a reference pin are timed alike by both, from the late arrival, so they keep the sign-off's form.

.. list-table:: Largest move of a budget (ns)
   :header-rows: 1
   :widths: 30 17 17 17 17

   * - Level and mode
     - Inputs, slow
     - Outputs, slow
     - Inputs, fast
     - Outputs, fast
   * - ``bbf_top`` shift
     - 0.039
     - 0.007
     - 0.018
     - 0.001
   * - ``bbf_top`` func
     - 0.020
     - 0.007
     - 0.007
     - 0.001
   * - ``bbf_lane``, both modes
     - 0.010
     - 0.010
     - 0.008
     - 0.002

The plain SDC keeps the derates, which the clock-to-output arcs of the Liberty views do not hold, the case analysis of its mode, and the exceptions that name ports and clocks only.
The exceptions on the block's own cells (20 in the top, none in the lane) are left to the Liberty view.
The top's 7 ns bound on its reset pins ignores the clock latency and cannot be expressed from a clock pin, so it is left out and named in the file.

Each Liberty view is written in a session of one corner, or the fast view would take the slow corner's clock-to-output.
The timing model writes no recovery or removal arcs.
``scripts/handoff_ports.tcl`` times each reset pin that reaches flops straight from the pin against every clock, from the clock edge at the pin, with the pin's slew in the plain SDC, no uncertainty and none of the pin's exceptions.
The worst recovery check per clock gives a ``recovery_rising`` arc of the period less its slack, and the worst removal check a ``removal_rising`` arc of its negative slack.
Both are scalar and constrain the rising (releasing) edge only.
At the top these are ``core_rst_n``, ``sample_rst_n`` and ``reg_rst_n`` in the shift mode, where ``test_mode`` takes them past the synchronizers.
In the lane ``rst_n`` reaches its flops straight in both modes, because the lane has no synchronizer and is reset from the top's.
The clock-to-output arcs are the timing model's own.
Its setup tables are not used as written, because the model counts the wire from each input pin at its early delay.
That delay is the one of a step at the pin and does not change with the slew there.
Late timing of the same session lets the wire delay grow with the slew at the pin, up to the full RC delay of the wire, so a setup table comes out short by the late derate times that growth.
On the top's ``scan_in[9]``, whose pin wire carries 0.33 pF, the wire takes 0.142 ns from a step and 0.205 ns from a 2.2 ns ramp, and the model's setup arc at that slew is 0.066 ns short.
The error depends on the slew at the pin alone and not on the slew at the clock pin.
The hold tables are right, and the derates are in every table.

Each setup and hold table of an input is therefore corrected as follows.
``scripts/handoff_checks.tcl`` loads the routed design under the constraints that the timing model read, with an ideal ramp at every pin and without the pin's own exceptions, which the model also leaves out.
It times every input from a zero budget on the clock of the table, with the clock pin at the table's first slew and the data pin at each slew of the table.
The worst setup or recovery check gives the setup arc and the worst hold or removal check the hold arc.
``scripts/liberty_arcs.py`` moves each column of the table by the difference between this arc and the table's first row.
Timed again at the fourth clock slew of the tables, the corrected views agree with the routed design to 0.00002 ns at every level, mode and corner.

.. list-table:: Largest correction of a setup table (ns); hold tables move by less than 0.0001 ns
   :header-rows: 1
   :widths: 30 20 20 30

   * - Level and mode
     - Slow
     - Fast
     - Pin
   * - ``bbf_top`` shift
     - 0.074
     - 0.059
     - ``scan_in[7]``
   * - ``bbf_top`` func
     - 0.001
     - 0.001
     - ``reg_wdata[28]``
   * - ``bbf_lane``, both modes
     - 0.006
     - 0.005
     - ``smp_bunch[0]``

The corrections make ``make views`` take about 4 minutes instead of 1.

.. list-table:: Reset arcs at the slow corner, shift mode (ns)
   :header-rows: 1
   :widths: 22 18 20 20

   * - Pin
     - Clock
     - Recovery
     - Removal
   * - ``core_rst_n``
     - ``core_clk``
     - 3.789
     - 1.046
   * - ``core_rst_n``
     - ``sample_clk``
     - 5.256
     - -2.629
   * - ``core_rst_n``
     - ``reg_clk``
     - 1.533
     - -0.109
   * - ``sample_rst_n``
     - ``core_clk``
     - 0.517
     - 1.801
   * - ``sample_rst_n``
     - ``sample_clk``
     - 3.208
     - -0.776
   * - ``reg_rst_n``
     - ``reg_clk``
     - 1.538
     - -0.115
   * - ``rst_n`` (lane, both modes)
     - ``clk``
     - 1.479
     - 0.187

A ``.arcs`` table beside each Liberty view in ``build/flow/LEVEL/handoff/`` gives every corner.
In the shift mode the tester must therefore release each top reset at least the removal time after a clock edge and at least the recovery time before the next one.

``make views-check`` reads the views alone in a bare timing session: the top's or the lane's LEF and Liberty, the cells' LEF and Liberty, a wrapper that brings every pin out to a port of the same name (``tests/views_wrapper.v``) and the plain SDC.
It times every port at the slow corner for setup and at the fast corner for hold, in both modes, and holds each slack against the worst that the sign-off reports for that port (its ``sta.tsv`` in ``build/signoff/LEVEL/timing/``).
A port fails when the two differ by more than 0.010 ns, when the sign-off times it and the views do not, and when the sign-off's facts are missing or cannot be read.
In the shift mode every ``scan_in`` and ``scan_en`` pin must have a check at its clock and every ``scan_out`` pin an arc from it.
Every reset pin with arcs must show a recovery check at the slow corner and a removal check at the fast corner.
The check also compares the LVS netlist of each level with the COMPONENTS of its routed DEF, instance by instance, and fails on any instance that is missing, extra, of another master or without a VDD and a VSS connection.
The chip-flop check of the top's functional Liberty view (``LEVEL_slow.lib``) runs as before.

.. list-table:: Largest difference to the sign-off in ``make views-check`` (ns, run 023)
   :header-rows: 1
   :widths: 24 14 24 14 24

   * - Level and mode
     - Setup, slow
     - Port
     - Hold, fast
     - Port
   * - ``bbf_top`` shift
     - 0.0092
     - ``scan_out[9]``
     - 0.0026
     - ``reg_rdata[25]``
   * - ``bbf_top`` func
     - 0.0031
     - ``reg_wdata[16]``
     - 0.0023
     - ``reg_rdata[25]``
   * - ``bbf_lane`` shift
     - 0.0031
     - ``ready``
     - 0.0018
     - ``ready``
   * - ``bbf_lane`` func
     - 0.0031
     - ``ready``
     - 0.0018
     - ``ready``

Every difference in the table is on the pessimistic side except the setup of ``reg_wdata[16]``, which the views give 3.1 ps more slack than the sign-off.


Two-plane chip: the derivative ``bbf_top_2x2``
----------------------------------------------

Release 1.6 adds a second layout of the same block for the two-plane chip, whose floorplan gives each plane's block a slot of 3200 x 2000 um with the ADC receiver on the north, the DAC driver on the south and the housekeeping block (SPI slave, clocks and test) on the west.
The macro is still named ``bbf_top`` and is release 1.5's netlist: register map, ``ID`` (0x0BBF0003), latency (18 core cycles), streams, resets, scan chains and software are those of release 1.5 on the strip.
Only the layout differs, and the hand-off views of the derivative replace the strip's in that chip (``make views-2x2``, folder ``build/views-2x2``).

.. list-table:: What differs from the strip
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Strip (release 1.5)
     - Derivative (release 1.6)
   * - Outline
     - 5796.48 x 1164.24 um
     - 3190.56 x 1999.62 um
   * - Lanes inside
     - one row, all R0
     - two rows; ``u_lane0`` and ``u_lane1`` R0, ``u_lane2`` and ``u_lane3`` MX
   * - North pins (sample, 52)
     - x 2977 to 3276 um
     - x 1210.56 to 1509.12 um
   * - South pins (kick, 66)
     - x 2976 to 3047 um
     - x 1788.48 to 1858.56 um
   * - West pins (113)
     - y 138 to 1024 um
     - y 556.92 to 1443.12 um
   * - Supply pins
     - TopMetal2 pairs across the die
     - TopMetal2 pairs across the die, 44 of each rail
   * - Core period limit
     - 7.272 ns locked, 6.667 ns goal
     - 6.667 ns locked
   * - Worst setup, hold (sign-off, 6.65 ns)
     - +0.103 ns, +0.097 ns
     - +0.346 ns, +0.090 ns
   * - Power, typical corner
     - 183.45 mW
     - 183.64 mW
   * - Static drop inside the block
     - within 1.5%
     - 0.32% (3.8 mV)

The block is placed in R0: its own abstract, like the strip's, has no SYMMETRY statement.
Signal pins stand on Metal4 on the north and south edges and on Metal5 on the west edge, and the east edge has none; each edge keeps the strip's pin order and spacing.
The full list is written by ``scripts/pin_table.py --lef build/flow/bbf_top_2x2/views/bbf_top.lef --out doc/integration_pins_2x2.rst`` from the routed derivative's abstract of run 026, and ``make footprint-2x2`` holds the abstract to the derivative's own pin table (``tests/footprint/bbf_top_2x2.pins.tsv``).

The port budgets are the strip's: sample inputs 3.2 ns, kick outputs 3.6 ns, register port 22 ns, and the resets, scan and test ports 10 ns, each against the clock at the pin.
The chip feeds each rail at both ends of every TopMetal2 strap, on the west and east edges, as for the strip; the block takes 1.5% of the 3% drop per rail, of which its sign-off reads 0.32%.
The decap and the hand-off files are as for the strip. The derivative has 55 spare clusters (the strip's 50 and five more that bring every flop within 250 um of one), and its spare list and reach are in ``build/views-2x2``.

.. include:: integration_pins_2x2.rst


Limits of the hand-off
----------------------

The following was not checked, or rests on estimates:

* The scan-shift and stream-identity checks simulate the routed netlists without timing, with each flop output switching just after its clock edge. They show logic and chain order under ideal crossings, not the timing of silicon.
* The stream-identity check drives each core and register reset in mid-stream at one point of the stream and of the register handshake (case ``mid_resets``), not at every phase.
* The top's DRC ran without the kit's extra rules, and neither level checked density.
* The GDS holds no metal fill. The TopMetal2 straps alone cover 17.8% of the die, below the kit's minimum density of 25%. The chip must fill over the block and check density on the whole.
* The top's DRC and LVS take the lanes and the SRAMs as black boxes, and the merged GDS of the block has not been checked as a whole.
* The fast Liberty views and the fast power stand on the kit's fast SRAM models for -55 C, the nearest it has to the cells' -40 C.
* The kit's extraction rules are nominal only. The slow and fast SPEF files scale the capacitance by 1.12 and 0.88 and keep the nominal resistance.
* The Liberty views leave out the path exceptions given with ``-through`` or ``-to`` on the block's own cells, so they can be pessimistic on those paths.
* The hand-written SDC files still source the sign-off command's helper. The plain SDC files stand alone, but they are made from the sign-off's outputs, so they exist only after a ``make signoff`` of both levels.
* The top's 7 ns bound on the reset pins is not carried by the plain SDC and is not compared. Reset release in the shift mode is timed through the recovery and removal arcs instead.
* The reset arcs are scalar and come from our own timing of the reset paths at the slew of the plain SDC, not from the timing model.
* The corrected setup tables are exact at their own slews only. Between two slews a table is read linearly, while the wire delay from the pin grows less and less with the slew, so the top's long scan inputs can come out a few picoseconds optimistic.
* The view check compares setup at the slow corner and hold at the fast corner, so the setup tables of the typical and fast views are not compared with the sign-off.
* On the top, the clock-to-output arcs of the timing model are slower than the routed design on some scan outputs. Timed from the pins with the same budget, ``scan_out[2]`` in the shift mode gives 26.987 ns on the routed design, the sign-off's own figure, and 26.980 ns through the views. This is the largest difference that remains (0.0074 ns), and its cause was not found.
* The timing netlists leave out the filler cells, decap cells and antenna diodes (659 in the top, 17 in each lane). The LVS netlists hold every instance of the routed DEF with its supply pins, and have been compared with the DEF, instance by instance, but not run through LVS against the merged GDS.
* Power at every corner uses the activity of a simulation without cell delays at the typical clock rates, so glitch power is left out. The drop is static, at the typical power, with ideal supplies at both ends of each TopMetal2 strap, and dynamic drop was not analysed.
* The decoupling capacitance counts the decap cells' gates at the typical corner only.
* The sign-off's power counts the unconditional internal power table of a flop's clock pin in every state, where the layout tool's own analysis counts it only in the states that no conditional table covers and gives the lane about 10% less. The figures here are the sign-off's.
* The equivalence check compares the netlists with ``scan_en`` and ``test_mode`` at 0, and leaves out ``scan_out``. In the lane, 243 of 6931 compare points rest on 20,000 random cycles rather than a proof.
* The crossing check looks at structure only. Gray coding, pulse widths and the stability of held data rest on the testbench.
* The boundary check and the flat timing check time the lanes flat with the sign-off's extraction and the layout's own respectively. Hold and removal are not split between the levels at the lane pins.
* No test patterns exist, and at-speed capture is not timed.
* Three mutants survive the testbench. Two are proved equal to the lane from reset, and the operand load in an idle slot (lane 15, top 4) rests on random comparison runs only.
