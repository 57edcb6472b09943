Design review
=============

The plan was reviewed against the requirements before any RTL was written.
Each finding below came with a concrete failing case, and the plan was changed to remove it.
A second reading of the plan added rows 14 and 15.
Rows 16 to 25 were found later, by a failing run or by reasoning about the built design, and each names the run that shows it.
Rows 26 to 29 belong to release 1.2, the single-capture change made in the metal layers.
Rows 30 to 37 belong to release 1.3 and come from a review of the clock-gating plan made with the specification and the plan alone, before the RTL was changed.
Rows 38 to 47 belong to release 1.4 and come from a review of the 150 MHz plan (SRAM clock advance, register-bus split, bounds, sign-off period and power ceiling) made with the specification and the plan alone. It was made after the first trial layout at 6.667 ns and before the release layout.
Rows 48 to 52 belong to release 1.5 and come from a reading of the plan for the grow-damp open-loop phase, added to release 1.4's routed top, made before the RTL patch was written.
Rows 53 to 57 belong to release 1.6 and come from the review of the two-row derivative's plan, made before its first layout.
The last column names the testbench run (``+test=NAME`` of ``tb/bbf_tb.sv``), the flow step or the project script that must show the fix.
Rows whose check belongs to a later stage say so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The H-tree clocked the lane pins and the top registers at the same latency (3.1 ns), and the lane tree added 2.0 ns. A distributor flop and the lane input flop it feeds were then 2.0 ns apart, against a skew limit of 0.7 ns, so every top-to-lane bit needed hold delay and every lane-to-top bit lost 2.0 ns of setup.
     - high
     - The core tree is balanced at the flops. Each lane clock pin is a sink that carries the lane's own insertion delay, and the top registers are clocked at the same total. Budget at the slow corner: at most 3.0 ns to a lane pin and 1.7 ns inside a lane, every core flop at 4.2 to 4.8 ns.
     - ``scripts/flat_timing.py`` (flat timing across the levels, with insertion delay and skew over every core flop; run 004: 2.94 ns and 0.26 ns at the slow corner)
   * - 2
     - A sample reset alone of 4 sample cycles in mid-turn lost about 11 words. The distributor, which was not reset, dealt word 51 as word 40, and about 8 kick words from before the reset entered the reopened kick FIFO.
     - high
     - A reset of either FIFO domain flushes both FIFOs and returns the distributor to its unaligned state. Only words dealt after the flush produce kick words, and dealing resumes at a turn marker. Minimum reset lengths are specified.
     - ``reset_sample``, ``reset_all``
   * - 3
     - A broadcast write to a kick parameter, held during core reset, was acknowledged a few cycles after release and then overwritten by the clear sweep. A read returned unswept SRAM data. The lane had no output that said the sweep was done.
     - high
     - Each lane raises ``ready`` after its sweep. Lane-window and broadcast accesses are not acknowledged until all four lanes are ready, and nothing is acknowledged while the core is in reset. An interrupted access is performed again after release, which is safe because reads have no side effects and writes are idempotent, except the clears of ``DROP_COUNT`` and ``MARKER_ERRORS``, whose repeat loses the events counted between the two (Antares-BBF interface specification, section "Register port").
     - ``regs``, ``reset_core``, and ``scripts/four_state.py`` (no unknown ``reg_ack`` after reset, ``reg_rdata`` known from the first acknowledge)
   * - 4
     - State SRAM, state-path region, gain SRAM, refresh region and covariance SRAM summed to 1,292.7 of 1,300 um, so only 7 um remained for four halos. The kick-parameter SRAM left a 53 um gap for 40 kick pins, two halos and the lowest gain pins.
     - medium
     - The lane outline is derived from the SRAM sizes, a 15 um halo on every SRAM face that borders logic, and the measured cell area at 52% utilization. At two refresh multipliers the state and gain SRAMs stand as the west and east walls and the one-port SRAMs lie at opposite ends of the south and north edges, so the logic is one region and needs no joining channel (run 006).
     - The placed lane, and ``scripts/check_floorplan.py`` in CI (halos, pin sides, orientation, utilization, channels)
   * - 5
     - The supply bars of a rotated SRAM run east-west on Metal4, parallel to the Metal5 straps, so 12 of the 18 SRAMs would have had no Metal5 connection.
     - medium
     - Rotated SRAMs are reached by Metal5 straps laid along their bars or by TopMetal1 crossings with via stacks. The drop is checked in the lane's IR analysis.
     - The unconnected-supply check of the CI flow, and the sign-off grid and ir checks of the lane (run 006: 0.036% drop)
   * - 6
     - The 416-bit fill mask sat in the west region, 2.5 mm from the merge stage that reads it in one cycle. Its wires would have taken 73% of the south band's horizontal tracks.
     - medium
     - The mask flops sit in ``bbf_kick_merge`` in the south band and are written over the register bus.
     - The placed top's congestion map, and ``workload`` and ``capture`` (fill mask applied)
   * - 7
     - With ``turn_lane`` not 0, a single word count is not every lane's bunch number. With L = 1 the marked word holds bunches 415, 0, 1 and 2, so lane 3 would have stored bunch 4k+3 at address k+1.
     - medium
     - The distributor computes each lane's bunch number as ((4w + i - L) mod 416) div 4.
     - ``turn_lane`` (every value of L, per-bunch parameters that expose a misplaced bunch, capture of a bunch in lane 3 in ``workload`` and ``capture``)
   * - 8
     - A ``turn_lane`` change while streaming mis-rotated about 14 words in flight and gave lane 3 one bunch twice in successive cycles, so the second update started from stale state.
     - medium
     - The rotation travels with each word to the merge, and a new ``turn_lane`` takes effect only at a turn marker, where the distributor stops dealing for a turn (row 14).
     - ``turn_lane``, ``reset_all``
   * - 9
     - ``gain_freeze`` did not stop refreshes already in flight. A fixed gain written 33 cycles after the freeze was overwritten by a refresh that writes about 40 cycles after its tap.
     - medium
     - The ``gain_freeze`` write is acknowledged only once the tap queue and the refresh pipeline are empty. The specification states that a register write into the gain or covariance window while refresh runs can be overwritten.
     - ``freeze``
   * - 10
     - With ``reg_rst_n`` asserted 8 ns after ``reg_req``, the core sampled a cleared address and wrote the wrong register.
     - medium
     - ``reg_we``, ``reg_addr`` and ``reg_wdata`` are held in register-clock flops that ``reg_rst_n`` does not clear, so an access that the core has seen completes with the values issued.
     - ``reset_reg``
   * - 11
     - ``GAIN_MULTS`` chosen by cell count changes the function: going from 3 to 4 multipliers changes the stride from 6 to 5 and every bunch's gain history after the expected streams were written.
     - medium
     - Partly taken. The specification, the reference model and the testbench take ``GAIN_MULTS`` as a parameter. The value is fixed at the first synthesis, before the expected streams are generated, and the counts behind the choice are kept in the run records.
     - ``model/refresh_check.py`` at 2, 3 and 4 multipliers, and the model cases at the chosen value
   * - 12
     - The installed sky130 SRAM model returns unknown data on a write, so the sky130 one-port bodies could not rely on write-through, and the sky130 netlist would differ from RTL after a read during a write.
     - low
     - The sky130 one-port bodies forward the write data themselves.
     - Stream-identity port check across RTL, the sky130 netlist and the IHP netlist on every model case (``scripts/stream_identity.py``, run 012)
   * - 13
     - The memory table gave the state write-back as 8 cycles after the read, and the stage table as 7.
     - low
     - Corrected to 7 cycles after the read address.
     - The pipeline table of the specification, and every model case (a wrong write-back distance changes the kicks)
   * - 14
     - Traffic runs with L = 0 and software writes L = 1. Bunch 415 is the last of one turn and, in the next marked word, the first again, both in lane 3 as lane bunch 103. The second read comes one cycle after the first, but the write-back takes seven, so it reads stale state and its write-back overwrites the first update. An unexpected marker within seven words of the last one does the same to bunch 0.
     - high
     - A ``turn_lane`` change, an unexpected marker or a missing marker stops dealing. The distributor re-aligns at the marker and resumes dealing only at the next marker that arrives as expected, so no bunch is dealt twice within 104 words. After a flush, dealing starts only at a marker that arrives at least 48 core cycles after the last word dealt (row 16). Dropped words are counted.
     - ``turn_lane``, ``markers``, ``reset_all``
   * - 15
     - The core finishes a register write and raises its acknowledge, and the first register-clock synchronizer stage captures it. The core reset then asserts and clears the register just written, but the captured acknowledge moves on and ``reg_ack`` rises during reset. The master drops its request, so the write is never repeated. A read could return data from flops that the reset had just cleared.
     - high
     - The register-clock handshake, including the acknowledge synchronizer, is cleared asynchronously by the core reset. The data returned on ``reg_rdata`` is kept in register-clock flops that no reset clears. An access whose acknowledge had not reached ``reg_ack`` when the core reset asserted is performed again after release, because ``reg_req`` is still high.
     - ``reset_core``
   * - 16
     - A refresh tapped by the last word dealt before a flush was still in flight when dealing resumed 20 core cycles later. At S = 9 the gain write lands up to 48 cycles after the tapped sample, so the next sample of that bunch read the old gain while the model read the new one. A directed run with its restart 22 core cycles after a tapped marker gave a different kick for lane bunch 0 at kick word 937: the gain was read 10 cycles before the refresh wrote it.
     - medium
     - The distributor deals again only 48 core cycles after the last word dealt, and the model counts that gap as 44 words. RTL change after the freeze, with this run as its reason (run 008).
     - ``flush_refresh``, ``markers``, ``reset_sample``, ``reset_all``
   * - 17
     - The tap of lane bunch 0 at a marker that a flush cuts can wait in the tap queue behind the tap of lane bunch 98, which lands on a slot boundary and waits a whole stride. The old ``flush_refresh`` paused before the marker, so that tap waited alone for 3 cycles and the worst wait was never provoked.
     - low
     - None needed. The tap waits 12 core cycles, its gain write lands 42 cycles after the tapped sample and 8 cycles before the next read of that bunch, inside the 48-cycle quiet gap of row 16. ``flush_refresh`` has a third flush streamed straight into the marker to provoke it.
     - ``flush_refresh`` (run 012)
   * - 18
     - The tap queue, the sample FIFO and the kick FIFO drop an entry silently when full, and nothing stated the clocks under which that cannot happen. With a core period of 7.90 ns against the 8.006 ns sample clock the tap of lane bunch 5 is lost in every lane.
     - medium
     - The specification derives the condition: the two-entry tap queue holds while the sample clock is at most 0.9815 of the core clock (8.0% margin at the specified clocks), and both eight-word FIFOs while it is below the core clock. A bench check on each unit fails on any push while full, and was seen firing at 7.90 ns and with a FIFO depth cut to 4.
     - every bench run (``tb/bbf_drop_check.sv``, run 012)
   * - 19
     - The interface did not fix when a ``GAIN_FREEZE`` write is acknowledged, so a settle counter that wraps while the lane waits for the gain pipe delayed the acknowledge by up to three core cycles and no test saw it.
     - low
     - The interface states the latency at the lane, edge max(5, i) and never after edge 51, and its share of the access time at the register port. The freeze run times 32 such writes from the ports.
     - ``freeze`` (run 012)
   * - 20
     - The top's side of the register bus to lane 3 and of the kick return takes about 1.7 ns more than its 3.636 ns half of the period at the slow corner. The paths meet timing flat only because the lane's side is short, and a lane change that used its own half would fail. Seven groups of the release 1.0 layout were over the top's half.
     - medium
     - The top's layout is repaired against budget views of the lane, in which every functional lane pin takes the lane's whole half at both corners. The boundary check times every group of every lane flat and fails on any top share below zero; it failed on the release 1.0 layout.
     - ``scripts/check_boundary.tcl`` (``make boundary``, runs 014 and 015)
   * - 21
     - No constraint bounded transitions below the library's 2.5 ns table limit. Long top wires driven by small cells reached 1.91 ns, and no crosstalk analysis is run to show what a coupled neighbour does to such an edge.
     - low
     - Both levels bound data transitions at 1.0 ns and clock transitions at 0.5 ns in every mode, and the layout repairs to them.
     - the sign-off's electrical check at both levels (runs 014 and 015)
   * - 22
     - The hand-off views could not be read by a chip with nothing else installed. The SDC files sourced a file of the sign-off installation, the Liberty views gave the scan and reset pins no setup, recovery or removal arcs, the netlists lacked supply pins and physical cells for LVS, and power was known at the typical corner only.
     - medium
     - SDC files with every budget written as a number, Liberty views for each mode and corner with scan and reset arcs, an LVS netlist per level beside the timing netlist, and power at the slow and fast corners.
     - ``make views-check``, ``make corner-power`` (run 015)
   * - 23
     - The rows held no decoupling cells, because the kit's decap cells broke rule M1.b when placed with the fill after routing.
     - low
     - Decap cells are placed before detailed routing, where the router sees them, and the kit's deck stays clean. The lane's rows take all they can hold and the top takes ten times the capacitance its logic switches per cycle.
     - the sign-off's DRC and LVS at both levels (runs 014 and 015)
   * - 24
     - The block had no spare cells, so a logic change after tape-out would need new base layers.
     - low
     - Clusters of tied spare gates and flops stand on a regular grid in both levels, about one cell in a hundred, outside the scan chains and the synthesized counts, and are listed in the views.
     - ``scripts/spare_list.py`` in ``make views``, the sign-off at both levels (run 015)
   * - 25
     - The latency was measured port to port with an allowance for the crossings instead of at the points the specification names, the stream check drove the core and register resets only at power-on, nothing checked that ``flush_refresh`` still provoked the 12-cycle tap wait, and the scan-shift check kept no verdict of its own.
     - medium
     - The latency is measured on every word between the sample FIFO read and the kick FIFO write, the case ``mid_resets`` resets the core and the register port in mid-stream, the drop checks fail when the tap wait of ``flush_refresh`` goes missing, and the scan shift writes its verdict file. Each was seen failing on a bad input.
     - ``make latency``, ``make stream-identity``, ``make drop-checks``, ``make scan-shift`` (run 015)
   * - 26
     - A register write of ``CAPTURE_CTRL`` can fall in the cycle in which a single capture writes entry 255. If the stop came last, a write of bit 0 = 1 that re-arms the capture in that cycle would be acknowledged and lost, and the capture would stay stopped.
     - medium
     - The register write takes precedence over the stop. Bit 0 = 1 keeps the capture running, with no restart pulse, at index 0 of the buffer that the completion made active, and bit 0 = 0 stops it. The interface states both outcomes, and the outcome of a core reset during a single capture.
     - ``single_capture`` (both values of bit 0 in the completing cycle, and a core reset in mid-capture with a register access in the first cycle after it), case ``single_capture`` of the stream check (run 017)
   * - 27
     - The spare clusters stand only at the edges of the top's bands, 130 to 650 um from the logic the change joins. In the first layouts of the change, a read-multiplexer AOI cell drove a 766 um wire to a far multiplexer, whose transition reached 1.33 ns against the 1.0 ns limit, and the write data of the new register hung a 1 mm wire on the flop output that also drives the register bus to the lanes, so the top's share to lane 3 went from +0.130 to -0.174 ns.
     - medium
     - The change takes spares in the order of its weakest drivers, so the read-back gates take the nearest cluster, and a spare buffer beside the register-port flop drives the write data to its multiplexer. Every changed net is timed on the sign-off's parasitics in both modes at both corners, and the boundary check runs on the changed top. The scan path into the new flop needs no hold buffer.
     - ``make eco-timing``, ``make own-checks-eco1`` (boundary) and the sign-off of ``bbf_top_eco1`` (runs 016 and 017)
   * - 28
     - Lowering the router's top layer to keep the change off Metal5 made every existing net with Metal5 wiring a violation (41,801) in the first attempt, and rerouting them would have changed Metal5 everywhere.
     - medium
     - Only the 27 changed nets are held below Metal5, and a net that only gains a pin keeps its wires, since every buffered copy of the write data is wired on Metal5. The frozen check holds Metal5 and Via4 with the top metals, and antenna violations on the new wires are cured by layer changes, without diodes.
     - the sign-off's ``frozen`` check of ``bbf_top_eco1`` (runs 016 and 017)
   * - 29
     - The new flop is a plain spare flop, and the scan check counted only scan flops, so a chain through it was one flop longer than the count, and a functional flop left off the chains would not have been seen.
     - low
     - The new flop joins chain 8 through a spare multiplexer on ``scan_en``, ahead of the ``CAPTURE_CTRL[0]`` flop. The scan check finds the plain flops whose output reaches a scan input or output through buffers and inverters alone and adds them to the count, and the spare list leaves out every spare cell in use.
     - ``make own-checks-eco1`` (scan shift), ``make spare-list-test`` (run 017)
   * - 30
     - The plan proved the gated netlists only against the gated RTL, so nothing showed that every register holds the same value in every cycle as in release 1.2.
     - high
     - Each level's gated netlist is proved against the RTL of release 1.2. The top's proof compares every output, lane pin and SRAM pin from any power-up, and a second job pairs the registers of both netlists with the gates read as load enables. The lane's proof rewrites each new gate as a load enable in a copy of the netlist. Neither pairs the registers one to one with the RTL, and both hold ``scan_en`` at 0.
     - ``make equivalence-release`` (run 018)
   * - 31
     - A gate built from one load term would freeze a register that another branch also writes, such as the clear and the count of the distributor's counters or the restart of the capture index.
     - high
     - Each gate's enable is the OR of every branch that assigned its registers in release 1.2.
     - the bench, ``make stream-identity`` (48 of 48), the proofs of row 30
   * - 32
     - The enable of a latch-based gate is timed to the gate's clock pin, which comes before the gated flops by the subtree behind it, and a deep enable such as a FIFO full compare could miss.
     - medium
     - Enables come from registers or short decodes, and each gate has a gating check. The worst gating setup slack at the slow corner is 1.41 ns in the lane (the read-data gate's reset term) and 1.99 ns at the top.
     - the sign-off's ``slack`` (gating checks) at both levels (run 018)
   * - 33
     - A reset term taken from another clock's reset would reach the gate's latch unsynchronized.
     - medium
     - A gate takes only the synchronized reset that already clears its own registers, and registers kept through a reset (the held request and ``reg_rdata``) get no reset term.
     - the sign-off's ``crossings`` and ``structure`` at the top
   * - 34
     - Each gate adds its delay to its branch, against the lane's 1.7 ns and 0.3 ns skew budgets and the flat 4.7 ns and 0.6 ns, and gated and free branches create new hold paths.
     - medium
     - Every row of the clock budget is checked at the lane and flat, the top's half at the lane pins is checked again with the lane's new views, and hold is repaired at the fast corner in both modes.
     - ``make flat-timing``, ``make boundary``, the sign-off's ``clocks`` and ``slack`` (run 018)
   * - 35
     - The FIFO storage clock now arrives apart from the write pointer's clock, and the stream check needs ``u_reg_port.ack_level`` and ``abandoned`` under their RTL names.
     - low
     - The crossing schemes are unchanged and checked on the gated netlist. The two one-bit flops stay ungated.
     - the sign-off's ``crossings``, ``make stream-identity``
   * - 36
     - The savings were estimated from a per-flop range and named no corner or window.
     - low
     - Each group's power is measured at the sign-off on the workload window at the typical corner, before and after, and the goal of 186.0 mW (4.98% below 195.76 mW) stands in the top's configuration.
     - the sign-off's ``power`` and ``goals`` (run 018)
   * - 37
     - A metal-only change after release 1.3 could clock a new flop from a leaf behind a clock gate.
     - low
     - The specification's section on spare cells requires a free leaf for a new flop.
     - the next metal-only change
   * - 38
     - The sign-off period moves to suit the locked testbench, but a bench period other than the cases' would leave the flush lead, the single-capture timing and the reset events of the cases tied to the old period.
     - high
     - The cases carry their period in their headers, the model and the checks take it from design.json, and the flush lead and single-capture timing are found again for 6.65 ns. Every check refuses cases of another period.
     - sign-off ``bench`` at 6.65 ns, ``make drop-checks``, ``make latency``, ``make stream-identity`` at 6.65 and 7.272 ns
   * - 39
     - The register bus's share was given as 4.0 ns at 6.667 ns, while 0.6 T at 6.65 ns is 3.99 ns, so the lane's SDC and its sign-off limits could disagree.
     - medium
     - The share is computed to 1 ps in the lane's SDC and both the limits and the specification give it at the sign-off period.
     - sign-off ``sdc`` of the lane
   * - 40
     - ``rst_n`` and ``ready`` keep T/2 on both sides although they run as far as the register bus.
     - medium
     - Both are groups of the boundary check, which holds the top to its half at 6.65 ns.
     - ``make boundary`` (groups core reset and ready)
   * - 41
     - The SRAM buffers change the lane's insertion delay, which the budget views and the top's tree use.
     - medium
     - The insertion is measured again on every routed lane, and the budget views and the top follow it, and flat timing checks insertion and skew over every core flop.
     - the lane's budget views, ``scripts/flat_timing.py``
   * - 42
     - A bound on the reset ports cannot make every synchronizer release in the same core cycle.
     - medium
     - The specification says the bound only keeps the spread to one core cycle. A release of the core and flush synchronizers one cycle apart is simulated in both orders at both core periods.
     - ``make reset-spread``
   * - 43
     - The covariance read gains less from the advance than it misses by, so repair must close the rest.
     - low
     - The read paths are judged at sign-off at 6.65 ns.
     - sign-off ``slack`` of the lane
   * - 44
     - The setup figure into the kick-parameter SRAM after the advance exceeds its spare before it.
     - low
     - The specification says that the figures after the advance come from a new placement.
     - none needed
   * - 45
     - The power scaling leaves out the new buffers, the clock gates and any idle SRAM clock power.
     - low
     - The ceiling is a goal on the sign-off's measured power of the new layout, which includes them, and the 137.5 MHz figure is reported beside it.
     - sign-off ``power`` and ``goals``
   * - 46
     - The extraction's calibration factors were measured on release 1.3's layouts.
     - low
     - The correlation is run again on the release 1.4 layouts.
     - ``make correlation``
   * - 47
     - Details of the SRAM clock buffers (one buffer for both pins of a two-port SRAM, placement outside the halo) were not stated.
     - low
     - One buffer drives both clock pins of a two-port SRAM, and detailed placement legalizes it beside the pins.
     - the sign-off's ``clocks`` and ``electrical``
   * - 48
     - Capture entry 0 can hold a closed-loop turn. A ``CAPTURE_CTRL`` write of 0x5 restarts the capture's index in the next cycle, while the start travels one cycle to the merge and the phase waits for the marker, so the chosen bunch's word already on its way (or any word before the marker) would be entry 0 and the open-loop turns would land in entries 1 to N.
     - high
     - With bit 2 set the capture is armed by the write and takes no word until the start flag that travels with the merge's capture data from the marker word; the words in flight in the start cycle are dropped, so entry 0 is the first open-loop turn.
     - the bench's ``markers`` run (timed starts against the marker and against the captured word, entries 0 to N) and ``capture`` run (case ``grow_damp``)
   * - 49
     - Every free site of the routed top holds a fill or decap cell, so placing the new cells removes cells of the start, and a goal of no cell removed or a ceiling on cells added would count fill.
     - medium
     - Fill and decap cells that make room are reported apart, with the decap capacitance lost; the goals count logic cells. The sign-off's frozen table does not count fill and decap cells at all, so they stand in the change's own list rather than under its exceptions.
     - sign-off ``frozen`` and ``goals`` of the changed top; the run record
   * - 50
     - A gate in the mask select lands on the top's worst boundary path (the kick return from lane 3, +0.206 ns at slow), behind the fixed 104:1 bunch mux.
     - medium
     - The gate acts after the mask stage's registers, on the keep bit of each lane, from a decision registered beside it. A first layout with the gate on the unregistered marker missed setup by 3.3 ns into the capture data, so the phase follows the words as they enter the mask stage, by the distributor's side-band one cycle ahead.
     - own ``boundary`` and ``flat-timing`` of the changed top at 6.65 ns; sign-off ``slack``
   * - 51
     - The bench already has twelve runs, the sign-off's maximum, so three more open-loop runs would fail the design check before any test runs.
     - medium
     - The new cases go into existing runs (``regs``, ``markers`` and ``capture``), as the single capture did in release 1.2, within the 40 s budget.
     - sign-off ``design`` and ``bench`` of the changed top
   * - 52
     - ``STATUS[3]`` reading 0 while a start waits for its marker (up to 833 ns, longer than a write and a read over the register port) would make a poll for 0 return at once, and a wait for 1 then 0 hang at N = 0.
     - medium
     - ``STATUS[3]`` is 1 from the start write until the phase ends, the wait included, and with N = 0 it falls at the marker.
     - the bench's ``regs`` and ``markers`` runs (``STATUS[3]`` right after the start write and at the end, N = 0 and N > 0)
   * - 53
     - The column channel between the lanes of the south row, 39.84 um wide, would carry lane 3's transport and the merged word into the kick FIFO, at least 89 nets, against about 104 usable tracks on Metal2 and Metal4, 83 of them at the 80% load.
     - high
     - Each crossing group has its path and each channel its derived load (specification, section "Two-row floorplan"). The lane columns stand 120 um apart around a placed column region, within the slot's width.
     - global route without overflow and detailed route without violation of ``bbf_top_2x2`` (run record, release 1.6); ``make channels-2x2``
   * - 54
     - The lane's abstract had no SYMMETRY statement, which allows R0 only, so the mirrored south row would be an illegal placement of the hard block.
     - high
     - The abstract allows ``SYMMETRY X``; nothing else in the lane's views changes.
     - sign-off ``macros`` of ``bbf_top_2x2``; the orientation item of the floorplan check (``make top-2x2-check``) and its self-test on an abstract without the statement (``make top-2x2-check-selftest``)
   * - 55
     - The strip's channel check measures every gap between neighbouring macros, so it would fail by construction on the middle band between the rows, which is 170 um tall.
     - medium
     - Only plain channels are held to 40 um (the west channel of each row and any column channel); the column between the lane columns must be the named region, and each band is held to at least its derived height.
     - ``make channels-2x2`` and its self-test, which widens the south row's west channel and lowers the north row into the middle band (``make channels-2x2-selftest``)
   * - 56
     - The spare clusters follow the strip's units, none of which stands in the south band, so the kick FIFO's flops there would be far from any spare.
     - medium
     - The kick FIFO and the sample FIFO are spare units too, each alone in its part of a band.
     - ``make spare-reach-2x2`` (no top flop farther than 300 um from a free spare of each kind)
   * - 57
     - The plan's longest top wires were understated: the transport to the south row runs 2.7 to 3.0 mm, no shorter than the strip's 2.9 mm, the register bus's broadcast nets about 2.75 mm, and the kick return from lanes 1 and 3 about 1.3 mm.
     - medium
     - The figures are corrected in the specification, and the south row's transport registers stand at that row's pins, so that their long wires lie in a full core period.
     - own ``boundary`` and ``flat-timing`` of ``bbf_top_2x2`` at the sign-off period of 6.65 ns
