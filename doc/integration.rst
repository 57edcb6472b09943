Antares-BBF integration notes
=============================

The chip places ``bbf_top`` as one hard macro.
It contains the four lanes (``bbf_lane`` as ``u_lane0`` to ``u_lane3``), the top logic and the two capture SRAMs, and its GDS holds the lanes and all 18 SRAMs.
The chip therefore needs the views of the top alone, and the lane's views serve a flat analysis only.
The block is a strip of 5796.48 by 1164.24 um with the ADC receiver on its north edge, the DAC driver on its south edge, and the chip's clocks, resets, register master and test controller on its west edge.
It takes one supply pair (VDD and VSS, 1.20 V nominal) and three mutually asynchronous clocks.

Every figure below comes from run 012, ``make signoff`` from a clean checkout of commit ``92662dd``, through the sign-off reports of both levels, the flat timing and the own checks of that run.
Its layouts are the same as those of run 010, whose figures the tables that name run 010 carry, and the few that name run 011 come from a later reading of those layouts.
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

The limit is 3% static drop per rail, shared between the chip and the block.
The block keeps 1.5% for the top and the lanes together, and the chip's drop to the ends of the block's straps must stay within the other 1.5% (18 mV at 1.20 V).
The specification splits the block's drop between the lane and the top, and their sign-off limits are 1.5% each.
Those limits bound the block at 3% only, but the drops measured add up to about 1%.

.. list-table:: Static drop per rail, worst of VDD and VSS (run 012, typical corner, stream power)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part
     - Limit
     - Drop
     - Feed
   * - lane, from its TopMetal1 pins to its cells
     - 1.5%
     - 0.037% (0.44 mV)
     - all 43 straps of each net
   * - top, from the strap ends to its cells and the lane pins
     - 1.5%
     - 0.97% (11.7 mV)
     - both ends of each TopMetal2 strap
   * - block, lane and top added
     - 1.5%
     - 1.01%
     -
   * - chip, to the ends of the block's straps
     - 1.5%
     -
     -

Workload power
~~~~~~~~~~~~~~

Power was analysed at the typical corner only (1.20 V, 25 C).
The activity is that of the testbench's ``workload`` run over the 26.6 us in which its sample stream runs, from the first word to the last, which is the block's operating load.
The set-up and read-back around the stream are left out.
The lanes count four times with the figure of one lane's own analysis, whose activity comes from the same run and window through the level above.

.. list-table:: Power on the sample stream (run 012, typical corner only)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Total (mW)
     - Clock tree (mW)
     - SRAMs (mW)
     - Leakage (mW)
   * - one lane
     - 44.37
     - 4.55
     - 16.65
     - 0.005
   * - top cells and capture SRAMs
     - 24.64
     - 6.18
     - 0.42
     - 0.004
   * - block
     - 202.11
     - 24.37
     - 67.00
     - 0.022

The activity comes from a simulation without cell delays, which leaves out glitch power.
Power and leakage at the slow and fast corners were not analysed.


Clocks
------

.. list-table:: Clock pins (run 010)
   :header-rows: 1
   :widths: 14 14 12 12 24 24

   * - Pin
     - Period, functional (ns)
     - Period, shift (ns)
     - Flops
     - Insertion at slow (ns)
     - Insertion at fast (ns)
   * - ``core_clk``
     - 7.272
     - 40
     - 9,660
     - 2.42 to 2.63
     - 1.02 to 1.09
   * - ``sample_clk``
     - 8.006
     - 40
     - 542
     - 0.74 to 0.84
     - 0.31 to 0.36
   * - ``reg_clk``
     - 40
     - 40
     - 87
     - 0.55 to 0.56
     - 0.24 to 0.25

Insertion delay runs from the clock pin to the clock pins of the flops.
The figures are late arrivals with the 5% derate of the constraints, at 1.08 V and 125 C (slow) and at 1.32 V and -40 C (fast).
The core clock figures come from the flat timing check across both levels, over the 1920 core flops of the top and the 1935 of each lane.
The sample and register clock figures come from the top's sign-off timing.
SRAM clock pins and clock gates are not counted as sinks.

In that check the core tree reaches the four lane clock pins at 1.68 to 1.72 ns (slow) and 0.73 ns (fast).
Each lane adds its own tree, and the top clocks its core flops at the same total.
The skew over all core flops is 0.20 ns at slow and 0.07 ns at fast.
The chip's tree ends at the block's clock pins, and to balance them against its own flops it takes the insertion above as the delay behind each pin.
The Liberty views carry that delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock pin, which a clock tree tool reads.
For ``core_clk`` at slow they give 2.19 to 2.47 ns at an input slew of 0.097 ns, an estimate from the abstract that lies below the flat figures.

The flat check reads the layout's own extraction.
Read with the sign-off extraction, the mean late arrival over all core flops is 2.640 ns at slow and 1.200 ns at fast (run 011, in the record named above), up to 0.15 ns later than the flat check's, and the chip should balance against the later figures.
The top's sign-off timing also puts the top's own core flops later at the fast corner, at 1.08 to 1.18 ns.

The constraints take 0.22 ns of setup uncertainty and 0.05 ns of hold uncertainty on each clock, and the jitter that the chip delivers at the pins must fit in them.


Port timing
-----------

Each data port is sampled or launched on the rising edge of its clock.
The sample and kick ports are timed against ``sample_clk``, the register port against ``reg_clk``, and each scan chain against the clock of its domain.
The budgets count from the mean clock arrival at the block's port registers, not from the clock pin ("Antares-BBF specification", section "Clock tree").
Seen from the chip, the reference edge therefore lies after the edge at the clock pin by the arrival below.

.. list-table:: Reference edge of the port budgets, after the clock pin (run 010)
   :header-rows: 1
   :widths: 40 30 30

   * - Clock
     - Slow (ns)
     - Fast (ns)
   * - ``core_clk``
     - 2.475
     - 1.106
   * - ``sample_clk``
     - 0.814
     - 0.345
   * - ``reg_clk``
     - 0.553
     - 0.243

The slacks below are the worst of each group in the top's sign-off timing, with setup at the slow corner and hold at the fast corner.
That timing keeps only the worst start point of each end point, and a group's figure is the worst among the paths reported from or to its ports.
The lanes enter it as their timing views, which makes the figures of paths that end or start at a lane estimates.
These are the lane scan chains (``scan_in[9:0]`` and ``scan_out[9:0]``) and the reset bound in the shift mode.
Both modes use derates of 0.95 (early) and 1.05 (late) on cells and nets.

.. list-table:: Functional mode (run 010)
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
     - +3.802
     - +0.191
   * - ``kick_valid``, ``kick_turn``, ``kick_data``
     - ``sample_clk``
     - output 3.6 and 0.0
     - 10 fF
     - +3.284
     - +0.181
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - input 22.0 and 0.1
     - ``sg13g2_buf_2``
     - +12.008
     - +0.263
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - output 22.0 and 0.0
     - 20 fF
     - +15.124
     - +0.264
   * - ``scan_in[9:0]``, ``scan_in[10]``, ``scan_in[11]``
     - core, sample, register
     - input 10.0 and 0.1, hold only
     - ``sg13g2_buf_4``
     -
     - +0.224, +0.567, +0.329
   * - ``scan_out[9:0]``, ``scan_out[10]``, ``scan_out[11]``
     - core, sample, register
     - output 10.0 and 0.0, hold only
     - 10 fF
     -
     - +0.503, +1.375, +0.230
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

.. list-table:: Shift mode (run 010)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Ports
     - Clock
     - Setup slack (ns)
     - Hold slack (ns)
   * - ``sample_valid``, ``sample_turn``, ``sample_data``
     - ``sample_clk``
     - +28.996
     - +0.191
   * - ``kick_valid``, ``kick_turn``, ``kick_data``
     - ``sample_clk``
     - +28.878
     - +0.181
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - +24.018
     - +0.258
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - +27.175
     - +0.248
   * - ``scan_en``
     - ``core_clk``
     - +17.109
     - +0.335
   * - ``scan_in[9:0]``, ``scan_in[10]``, ``scan_in[11]``
     - core, sample, register
     - +24.259, +27.896, +28.571
     - +0.224, +0.567, +0.329
   * - ``scan_out[9:0]``, ``scan_out[10]``, ``scan_out[11]``
     - core, sample, register
     - +23.960, +25.096, +28.962
     - +0.503, +1.375, +0.230
   * - ``core_rst_n``, ``sample_rst_n``, ``reg_rst_n``
     - none, 7.0 ns to each flop
     - +0.940
     -


Resets
------

The three reset pins are active low and asynchronous to every clock.
Each is asserted at once and released inside the block through a synchronizer in each clock it reaches.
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
* ``reg_rst_n`` clears the register handshake only. An access in flight can be performed without an acknowledge, and the master repeats it, which is safe because writes are idempotent.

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

.. list-table:: Scan chains (run 010)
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

The chains hold all 10,289 flops of the block, and the longest takes 968 shifts, or 38.7 us at 25 MHz.
The lengths are those that the scan-shift check of run 010 found on the routed netlists.

For a test, ``test_mode`` is 1 throughout, which takes the reset pins past their synchronizers.
``scan_en`` is 1 to shift and 0 to capture, and it also opens the clock gates for the gated flops to shift.
The three clock pins run at 25 MHz in phase, which is how the shift mode is timed.
In run 012 the shift mode was timed with +0.227 ns of setup slack and +0.060 ns of hold slack flat across both levels.
Capture is timed at 25 MHz only.

No test patterns were generated, and the fault coverage is not known.
The SRAMs have no test access beside the register port (the macros' BIST inputs are tied to 0).
Software can test the lane memories through their register windows, and the capture buffers through the capture.


Views
-----

``make views`` gathers the views of both levels into ``build/views/`` and writes a manifest of them with their checksums.
LEVEL is ``bbf_top`` or ``bbf_lane``.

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
   * - ``LEVEL_slow.lib``
     - 1.08 V, 125 C
     - the timing model of the routed design, in a session for that corner alone with its SPEF
   * - ``LEVEL_typ.lib``
     - 1.20 V, 25 C
     - as above
   * - ``LEVEL_fast.lib``
     - 1.32 V, -40 C, SRAMs at -55 C
     - as above
   * - ``LEVEL.v``
     -
     - the routed netlist, without supply pins, filler cells and antenna diodes
   * - ``LEVEL_slow.spef``
     - maximum RC
     - the layout flow's extraction of the routed design, with its capacitance unit scaled by 1.12
   * - ``LEVEL_typ.spef``
     - nominal RC
     - the same extraction, unscaled
   * - ``LEVEL_fast.spef``
     - minimum RC
     - the same extraction, with its capacitance unit scaled by 0.88
   * - ``LEVEL.func.sdc``
     - functional mode
     - hand-written, in ``constraints/``
   * - ``LEVEL.shift.sdc``
     - shift mode
     - hand-written, in ``constraints/``

The Liberty views are timed with the layout's constraints, which have the functional clock periods and leave ``scan_en`` and ``test_mode`` free.
They carry the arcs of both modes at the functional periods.
The three SPEF files come from one extraction, and only their capacitance unit differs.


Limits of the hand-off
----------------------

The following was not checked, or rests on estimates:

* The scan-shift and stream-identity checks simulate the routed netlists without timing, with each flop output switching just after its clock edge. They show logic and chain order under ideal crossings, not the timing of silicon.
* The stream-identity check drives the sample reset inside a case as the testbench does, but the core and register resets only at power-on, because the model cases hold no event for them.
* The top's DRC ran without the kit's extra rules, and neither level checked density.
* The GDS holds no metal fill. The TopMetal2 straps alone cover 17.8% of the die, below the kit's minimum density of 25%. The chip must fill over the block and check density on the whole.
* The top's DRC and LVS take the lanes and the SRAMs as black boxes, and the merged GDS of the block has not been checked as a whole.
* The fast Liberty views stand on the kit's fast SRAM models for -55 C, the nearest it has to the cells' -40 C.
* The kit's extraction rules are nominal only. The slow and fast SPEF files scale the capacitance by 1.12 and 0.88 and keep the nominal resistance.
* The Liberty views leave out the path exceptions given with ``-through`` or ``-to``, so they can be pessimistic on those paths.
* The SDC files source a Tcl file of the sign-off installation, which places the port budgets at the mean clock arrival, and they cannot be read without it.
* The netlists leave out the filler cells and the antenna diodes (642 in the top, 16 in each lane) that the GDS and the SPEF files hold. They serve timing and simulation but not LVS, and a timing run that reads them with the SPEF files warns about the missing diodes.
* Power was analysed at the typical corner only, over the sample stream of one testbench run. Power and leakage at the slow and fast corners are unknown.
* The drop is static, with ideal supplies at both ends of each TopMetal2 strap. Dynamic drop was not analysed, and the block holds no decoupling cells.
* The equivalence check compares the netlists with ``scan_en`` and ``test_mode`` at 0, and leaves out ``scan_out``. In the lane, 243 of 6931 compare points rest on 20,000 random cycles rather than a proof.
* The crossing check looks at structure only. Gray coding, pulse widths and the stability of held data rest on the testbench.
* The flat timing check reads the layout's own extraction, which gives the boundary paths up to 0.18 ns more slack than the sign-off extraction. The top's side of the register bus to lane 3 and of the kick return takes about 1.7 ns more than its half of the period, and only the lane's short side covers it (the record of final paths, run 011).
* The Liberty views give ``scan_in``, ``scan_en`` and ``test_mode`` hold arcs only, and the resets setup arcs only, with no recovery or removal, so the chip cannot time scan shift or reset release from them.
* No test patterns exist, and at-speed capture is not timed.
* Three mutants survive the testbench. Two are proved equal to the lane from reset, and the operand load in an idle slot (lane 15, top 4) rests on random comparison runs only.
