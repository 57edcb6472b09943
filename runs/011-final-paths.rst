Run 011: final paths and margins of the signed-off layouts
==========================================================

Run 011 is a reading of the reports of run 010 (``make signoff`` on a clean checkout of
``44d689c``, both levels signed off). Nothing was synthesized, laid out or signed off again, and
every figure below belongs to the layouts of run 010.

The per-level figures come from the sign-off reports of run 010: the per-endpoint slack lists
(``sta.tsv``) and path reports (``setup.rpt``, ``hold.rpt``) of each mode and corner, and the
``slack``, ``electrical``, ``placement`` and ``size`` items of each level. The boundary paths, the
split of each path into wire and cell delay and the cells nearest their limits in proportion come
from ``scripts/worst_paths.tcl`` (``make worst-paths``). The layout tool runs it on the sign-off
netlists, extracted parasitics and constraints, and a flat run reads the lane parasitics into
each of the four lane instances. On the level netlists it gives the sign-off slacks to within
7 ps on register paths (lane +0.4445 ns in both, top +0.4812 ns against +0.4828 ns).

Worst setup and hold paths
--------------------------

Slacks are in ns. Where the shift mode gives the same three paths as the functional mode, to
within 0.1 ps, both share one row. Setup here includes output and clock-gate checks. Recovery and
removal follow in their own section.

.. list-table:: Lane
   :header-rows: 1

   * - Mode, corner
     - Check
     - Start
     - End
     - Slack
     - Dominated by
   * - func, slow
     - setup
     - ``u_gain.u_macro``
     - ``u_ctrl.memory_hold[16]``
     - +0.445
     - SRAM clock to output (5.57 ns), then the forward mux
   * -
     -
     - ``u_gain.u_macro``
     - ``u_ctrl.memory_hold[24]``
     - +0.455
     - SRAM clock to output (5.46 ns)
   * -
     -
     - ``u_state.u_macro``
     - ``u_ctrl.memory_hold[13]``
     - +0.492
     - SRAM clock to output (5.48 ns)
   * - func, fast
     - setup
     - ``rst_n``
     - ``u_ctrl.u_config_gate`` enable
     - +2.516
     - port budget (3.636 ns input delay)
   * -
     -
     - ``u_ctrl.ready``
     - ``ready``
     - +2.691
     - port budget (3.636 ns output delay)
   * -
     -
     - ``u_gain_pipe.product[1][16]``
     - ``scan_out[1]``
     - +2.745
     - port budget (3.636 ns output delay)
   * - shift, slow
     - setup
     - ``scan_en``
     - ``u_state_path.innov_7[5]``
     - +27.375
     - scan-enable buffer tree (1.98 ns) behind the input delay
   * -
     -
     - ``scan_en``
     - ``u_state_path.innov_8[15]``
     - +27.381
     - as above
   * -
     -
     - ``scan_en``
     - ``u_state_path.tap_noise[12]``
     - +27.382
     - as above
   * - shift, fast
     - setup
     - ``scan_en``
     - ``u_state_path.innov_7[5]``
     - +28.764
     - as above
   * -
     -
     - ``scan_en``
     - ``u_state_path.tap_noise[5]``
     - +28.767
     - as above
   * -
     -
     - ``scan_en``
     - ``u_state_path.innov_7[1]``
     - +28.768
     - as above
   * - func and shift, slow
     - hold
     - ``u_ctrl.wdata_q[24]``
     - ``u_gain.u_macro`` (B_DIN[24])
     - +0.230
     - SRAM hold time (1.00 ns)
   * -
     -
     - ``cfg_wdata[17]``
     - ``u_ctrl.wdata_q[17]``
     - +0.287
     - port budget (0.1 ns minimum input delay)
   * -
     -
     - ``cfg_wdata[19]``
     - ``u_ctrl.wdata_q[19]``
     - +0.290
     - port budget (0.1 ns minimum input delay)
   * - func and shift, fast
     - hold
     - ``u_ctrl.wide_hi[15]``
     - ``u_kparam.u_macro`` (A_DIN[47])
     - +0.073
     - SRAM hold time (0.37 ns)
   * -
     -
     - ``u_ctrl.wdata_q[18]``
     - ``u_kparam.u_macro`` (A_DIN[18])
     - +0.074
     - SRAM hold time (0.40 ns)
   * -
     -
     - ``u_gain_pipe.cov_addr[5]``
     - ``u_cov.u_macro`` (A_ADDR[5])
     - +0.081
     - SRAM hold time (0.31 ns)

.. list-table:: Top
   :header-rows: 1

   * - Mode, corner
     - Check
     - Start
     - End
     - Slack
     - Dominated by
   * - func, slow
     - setup
     - ``u_reg_port.bus_wdata[2]``
     - ``u_lane3/cfg_wdata[2]``
     - +0.483
     - long wire of the register bus to lane 3, 4.96 ns from the flop output to the lane pin
   * -
     -
     - ``u_regs.rdata_in[99]``
     - ``u_regs.bus_rdata[3]``
     - +0.772
     - long wire carrying lane 3 read data from x = 3.60 mm to x = 1.56 mm
   * -
     -
     - ``u_capture.u_capture1.u_macro``
     - ``u_capture.read_data[14]``
     - +0.780
     - SRAM clock to output (5.46 ns)
   * - func and shift, fast
     - setup
     - ``u_reg_port.req_level``
     - ``u_reg_port.u_req_sync.stage1``
     - +3.407
     - 4 ns bound on the request crossing
   * -
     -
     - ``u_sample_fifo.wr_gray[2]``
     - ``u_sample_fifo.u_wr_gray_sync.stage1[2]``
     - +3.667
     - 4 ns bound on the Gray pointer
   * -
     -
     - ``u_sample_fifo.rd_gray[2]``
     - ``u_sample_fifo.u_rd_gray_sync.stage1[2]``
     - +3.676
     - 4 ns bound on the Gray pointer
   * - shift, slow
     - setup
     - ``core_rst_n``
     - ``u_lane0/rst_n``
     - +0.940
     - 7 ns reset bound, with 4.5 ns of reset buffers and the lane view's 1.55 ns setup at
       ``rst_n``
   * -
     -
     - ``core_rst_n``
     - ``u_lane3/rst_n``
     - +1.982
     - as above
   * -
     -
     - ``u_reg_port.req_level``
     - ``u_reg_port.u_req_sync.stage1``
     - +2.362
     - 4 ns bound on the request crossing
   * - func and shift, slow
     - hold
     - ``u_capture.pending_data[20]``
     - ``u_capture.u_capture0.u_macro`` (A_DIN[20])
     - +0.249
     - SRAM hold time (0.87 ns), capture clock 0.26 ns after the launch
   * -
     -
     - ``sample_data[23]``
     - ``u_sample_fifo.in_word[23]``
     - +0.399
     - port budget (0.1 ns minimum input delay)
   * -
     -
     - ``sample_data[43]``
     - ``u_sample_fifo.in_word[43]``
     - +0.400
     - port budget (0.1 ns minimum input delay)
   * - func and shift, fast
     - hold
     - ``u_capture.pending_data[20]``
     - ``u_capture.u_capture0.u_macro`` (A_DIN[20])
     - +0.043
     - SRAM hold time (0.34 ns), capture clock 0.12 ns after the launch
   * -
     -
     - ``u_capture.pending_data[20]``
     - ``u_capture.u_capture1.u_macro`` (A_DIN[20])
     - +0.138
     - SRAM hold time (0.31 ns)
   * -
     -
     - ``u_capture.pending_data[13]``
     - ``u_capture.u_capture1.u_macro`` (A_DIN[13])
     - +0.158
     - SRAM hold time (0.31 ns)

At the slow corner the SRAM read sets the lane, and long wires set the top. At the fast corner
the logic is fast enough that the port budgets and the crossing bounds, which do not scale with
the corner, come out worst. The worst hold path of each level ends at an SRAM pin, whose hold
time (0.3 to 1.0 ns) is far above that of a flop.

No multiplier path is among the worst three. The worst one, ``u_state_path.innov_6`` to
``u_state_path.update_1_7`` (k1 times e), has +1.113 ns at the slow corner. The forward mux of
the gain wrapper lies on the lane's worst path, behind 5.57 ns of SRAM read, and the state path's
own gain read through it (``u_state_path.k2_3[0]``) has +0.635 ns.

On the top's wire-bound paths the wire itself (the delay into each input pin) adds only 0.4 to
0.5 ns. The time goes into small buffers and gates driving 100 to 360 fF of wire, for example an
``sg13g2_a22oi_1`` driving 116 fF in 1.78 ns on the read-data path.

.. code-block:: text

   setup/func/slow_1p08V_125C: 0.44453 ns (at least 0), u_gain.u_macro/A_DOUT[16] to u_ctrl.memory_hold[16]$_DFF_P_/D
   hold/func/fast_1p32V_m40C: 0.072837 ns (at least 0), u_ctrl.wide_hi[15]$_DFFE_PN0P_/Q to u_kparam.u_macro/A_DIN[47]
   setup/func/slow_1p08V_125C: 0.48281 ns (at least 0), u_reg_port.bus_wdata[2]$_DFFE_PP_/Q to u_lane3/cfg_wdata[2]
   hold/func/fast_1p32V_m40C: 0.042734 ns (at least 0), u_capture.pending_data[20]$_DFF_P_/Q to u_capture.u_capture0.u_macro/A_DIN[20]
   setup/shift/slow_1p08V_125C: 0.9399 ns (at least 0), core_rst_n to u_lane0/rst_n

   slack  max  setup  0  1.982241  u_lane3/rst_n                           core_rst_n
   slack  max  setup  0  1.113102  u_state_path.update_1_7[15]$_DFF_P_/D   u_state_path.innov_6[2]$_DFF_P_/Q

        1    6.0929    0.0708    5.5685    6.3164 ^ u_gain.u_macro/A_DOUT[16] (RM_IHPSG13_2P_256x32_c2_bm_bist)
        4  171.3000    1.0838    1.0018    5.9431 ^ fanout9013/X (sg13g2_buf_1)
                       0.7583    0.1025    7.9352 ^ u_lane3/cfg_wdata[2] (bbf_lane)

Recovery, removal and clock gating
----------------------------------

The lane has one clock gate (``u_ctrl.u_config_gate``) and the top has 13, one for each fill-mask
word. The sign-off has no report of its own for gate enables, so their figures are the worst
slack at a ``GATE`` pin in its per-endpoint lists.

.. list-table::
   :header-rows: 1

   * - Level, check
     - func slow
     - func fast
     - shift slow
     - shift fast
     - Worst path
   * - lane, recovery
     - +1.072
     - +2.470
     - +27.436
     - +28.834
     - ``rst_n`` to ``u_ctrl.wdata_q[6]``
   * - lane, removal
     - +0.640
     - +0.294
     - +0.640
     - +0.294
     - ``rst_n`` to ``u_ctrl.wdata_q[16]``
   * - lane, gate setup
     - +1.142
     - +2.516
     - +27.506
     - +28.880
     - ``rst_n`` to ``u_ctrl.u_config_gate``
   * - lane, gate hold
     - +1.285
     - +0.463
     - +1.285
     - +0.463
     - ``u_ctrl.addr_q[5]`` to ``u_ctrl.u_config_gate``
   * - top, recovery
     - +1.710
     - +4.814
     - +0.952
     - +4.431
     - ``u_core_reset.stage2`` (func) or ``core_rst_n`` (shift) to ``u_kick_merge.lane_valid[1]``
   * - top, removal
     - +0.915
     - +0.333
     - not timed
     - not timed
     - ``u_core_reset.stage2`` to ``u_regs.ack_in[1]``
   * - top, gate setup
     - +2.793
     - +5.387
     - +2.406
     - +5.163
     - ``u_core_reset.stage2`` or ``core_rst_n`` to the ``g_mask[12]`` gate
   * - top, gate hold
     - +1.325
     - +0.509
     - +1.325
     - +0.509
     - ``u_regs.mask_we`` to the ``g_mask[8]`` gate

In the shift mode the top's flops are reset straight from the reset ports, which carry a false
path for hold, so the top has no removal check in that mode. In the flat run the lanes' gates
read +1.133 ns (setup, lane 0) and +1.285 ns (hold) at the slow corner.

.. code-block:: text

   recovery/func/slow_1p08V_125C: 1.7104 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_kick_merge.lane_valid[1]$_DFF_PP0_/RESET_B
   removal/func/fast_1p32V_m40C: 0.33293 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_regs.ack_in[1]$_DFF_PP0_/RESET_B
   recovery/shift/slow_1p08V_125C: 0.95162 ns (at least 0), core_rst_n to u_kick_merge.lane_valid[1]$_DFF_PP0_/RESET_B
   slack  max  setup  0  2.792725  u_kick_merge.g_mask[12].u_gate.u_cell/GATE  u_core_reset.stage2$_DFF_PN0_/Q
   slack  min  hold   0  0.462603  u_ctrl.u_config_gate.u_cell/GATE  u_ctrl.addr_q[5]$_DFF_PN0_/Q

Slew, capacitance and fanout
----------------------------

The sign-off lists each limit by slack, so its worst pins are SRAM pins with their small limits.
The standard cells nearest their limits in proportion come from the script. Both modes give the
same figures.

.. list-table::
   :header-rows: 1

   * - Limit
     - Lane
     - Top
   * - Slew, worst slack (slow)
     - ``u_gain.u_macro/B_ADDR[7]``, 0.255 of 0.595 ns
     - ``u_capture.u_capture1.u_macro/A_ADDR[6]``, 0.250 of 0.595 ns
   * - Slew, worst slack (fast)
     - same pin, 0.097 of 0.380 ns
     - same pin, 0.085 of 0.380 ns
   * - Slew, nearest cell (slow)
     - ``rebuffer3717/A``, 1.436 of 2.507 ns (57%)
     - ``rebuffer5955/A``, 1.909 of 2.507 ns (76%)
   * - Capacitance, worst slack
     - ``u_state.u_macro/A_DOUT[3]``, 34.3 of 64 fF
     - ``u_capture.u_capture1.u_macro/A_DOUT[23]``, 25.6 of 64 fF
   * - Capacitance, nearest cell (slow)
     - ``u_ctrl.wdata_q[5]/Q``, 176.5 of 300 fF (59%)
     - ``rebuffer5762/Y``, 235.2 of 300 fF (78%)
   * - Fanout
     - ``_16153_/Y``, 8 of 8
     - ``_06617_/Y``, 8 of 8

The fanout limit of 8 is met with no margin at both levels, because the repair buffers up to it.
The top's nearest cell stays below the 270 fF that its 10% capacitance margin aims at.

.. code-block:: text

   capacitance/func/slow_1p08V_125C: 0 pins over; worst u_capture.u_capture1.u_macro/A_DOUT[23] 25.59 fF (at most 64)
   fanout/func/slow_1p08V_125C: 0 pins over; worst _06617_/Y 8 (at most 8)
   cell nearest its capacitance limit: rebuffer5762/Y 235.1800 of 300.0000 (78.4%)
   cell nearest its capacitance limit: u_ctrl.wdata_q[5]$_DFF_PN0_/Q 176.5111 of 300.0000 (58.8%)

Lane boundary
-------------

The specification (section Lane boundary) gives each level half of the 7.272 ns period,
3.636 ns, counted from the mean arrival of the core clock. We take that arrival as the mean late
arrival over the 9,660 core flops of the flat run, 2.640 ns at the slow corner and 1.200 ns at the
fast one. The net that crosses the boundary is charged to the top in both directions. An input is
therefore timed at its first load inside the lane, and an output at its driver inside the lane.
The two share slacks add up to the flat slack.

.. list-table:: Worst path of each group, slow corner, sign-off parasitics
   :header-rows: 1

   * - Group
     - Start
     - End
     - Flat slack
     - Top share
     - Lane share
   * - register bus to lane 3
     - ``u_reg_port.bus_wdata[2]``
     - ``u_lane3/u_ctrl.wdata_q[2]``
     - +0.463
     - -1.664
     - +2.127
   * - read data from lane 3
     - ``u_lane3/u_ctrl.cfg_rdata[13]``
     - ``u_regs.rdata_in[109]``
     - +2.110
     - +0.248
     - +1.862
   * - transport to lane 0
     - ``u_distributor.smp_bunch[0]``
     - ``u_lane0/u_state_path.bunch[1][0]``
     - +2.264
     - +0.072
     - +2.192
   * - transport to lane 3
     - ``u_distributor.smp_valid[3]``
     - ``u_lane3/u_state_path.valid[1]``
     - +2.651
     - +0.300
     - +2.350
   * - kick return
     - ``u_lane2/u_state_path.bunch[12][3]``
     - ``u_kick_merge.lane_keep[2]``
     - +1.375
     - -1.675
     - +3.050
   * - core reset to the lanes (recovery)
     - ``u_core_reset.stage2``
     - ``u_lane0/u_ctrl.wdata_q[6]``
     - +1.063
     - +0.094
     - +0.969

At the fast corner every share is met, the smallest being the top's share of the kick return
(+1.406 ns) and of the register bus (+1.767 ns).

Two groups use more than the top's half at the slow corner. The register bus reaches lane 3 at
7.940 ns, 5.30 ns after the mean clock arrival, through buffers that drive up to 280 fF each. The
kick return carries ``kick_bunch`` about 2 mm from the south pins of lane 2 to the merge and then
through the fill-mask select into ``lane_keep``. Both paths meet the period because the lane side
uses only 1.5 ns (register bus) and 0.6 ns (kick return) of its half. The lane's own sign-off
holds the lane to its half, but no check holds the top to its own, since the top is timed against
the lane's Liberty view with the lane's real pin delays. A lane that used its whole half on these
pins would fail them by up to 1.7 ns. The transport to lane 0 keeps 0.07 ns of the top's half,
because its flop output and two small inverters drive the 2 mm run to the lane themselves.

.. code-block:: text

   == lane boundary, mean core clock arrival 2.6399 ns over 9660 registers, share 3.636 ns
   bus_to_lane3     u_reg_port.bus_wdata[2]$_DFFE_PP_/Q  u_lane3/u_ctrl.wdata_q[2]$_DFF_PN0_/D  0.4625 u_lane3/input2605/A   7.9399 -1.6640 2.1265
   transport_lane0  u_distributor.smp_bunch[0]$_DFF_P_/Q u_lane0/u_state_path.bunch[1][0]$_DFF_P_/D 2.2638 u_lane0/input2620/A 6.2041 0.0718 2.1920
   kick_return      u_lane2/u_state_path.bunch[12][3]$_DFF_P_/Q u_kick_merge.lane_keep[2]$_DFF_P_/D 1.3750 u_lane2/output2676/X 3.2263 -1.6746 3.0496

The project's flat check of run 010 reports one path per lane and side, and it reads the lane
parasitics into the lane instances before the top's. In that order the timer leaves 587 drivers
partially annotated, and the check passes all the same. Its boundary figures are therefore not
used here. The script reads the top's parasitics first and stops on any partially annotated
driver. The table compares the three readings.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Flat check, flow parasitics
     - Script, flow parasitics
     - Script, sign-off parasitics
   * - Partially annotated drivers
     - 587
     - 0
     - 0
   * - Register bus to lane 3, slow
     - +0.861
     - +0.595
     - +0.463
   * - Kick return from lane 2, slow
     - +1.651
     - +1.519
     - +1.375
   * - Flat setup, slow
     - +0.470
     - +0.469
     - +0.445
   * - Flat hold, fast
     - +0.060
     - +0.061
     - +0.043

.. code-block:: text

   Found 256 unannotated drivers.
   Found 587 partially unannotated drivers.
   FIGURE u_lane3_boundary_max_slack_ns 0.861 at u_lane3/u_ctrl.wdata_q[2]$_DFF_PN0_/D

On the sign-off parasitics the flat worst paths are those of the levels themselves, +0.445 ns
setup in the lane and +0.043 ns hold in the top.

Routing, utilization and cells
------------------------------

Overflow is read from the global-route log of run 010 and utilization from its DEFs, as standard
cells without fill and taps over the row area. The cell counts are the sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Overflow at the end of global routing
     - 3 tracks on 3 gcell edges (1 on Metal3, 2 on Metal4)
     - none (5 tracks on 5 edges before the last pass)
   * - Router violations after detailed routing
     - 0
     - 0
   * - Utilization at the floorplan, placed, routed
     - 52.3%, 52.2%, 54.7%
     - 9.4%, 9.7%, 10.9% (no target)
   * - Utilization with macros (sign-off)
     - 67.7%
     - 63.2%, lanes counted as macros
   * - Cells synthesized, without buffers and ties, routed
     - 17,850, 17,208, 21,421
     - 8,715, 7,938, 14,893
   * - Registers
     - 1,935
     - 2,549
   * - Standard-cell area (um²)
     - 308,606
     - 270,698

The three overflowed edges of the lane lie at x = 540 to 555 um and y = 598 to 619 um, at the
south-west corner of the covariance SRAM (placed at 550.6, 616.1 um), where the register-bus
inputs come down from the north pins.

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:_06856_ net:_10636_ ... net:cfg_addr[10] net:cfg_addr[2] net:cfg_addr[3] net:cfg_addr[4] ...
           comment: capacity:21 usage:22 congestion:1
           bbox = (540.0000, 604.8000) - (547.2000, 612.0000) on Layer -

   cells: 17208 cells (at most 54000), buffers and ties aside; 36000 planned
   cells: 7938 cells (at most 30000), buffers and ties aside; 20000 planned

Violations met in runs 002 to 010
---------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Run
     - Cause
     - Closed by
   * - setup
     - 002
     - SRAM read data (5.58 ns) multiplexed straight into ``cfg_rdata``, lane at -0.351 ns placed
     - read data held one cycle in a plain register (``ad4939f``)
   * - setup
     - 002
     - 104:1 fill-mask select on the registered lane bunch number, top at -0.281 ns placed
     - select reads the lane's bunch port and is registered with the transport stage (``ad4939f``)
   * - setup
     - 003
     - scan reset bypass timed at the core period by the flow's constraints with test mode free,
       top at -0.841 ns placed
     - placed timing judged on the functional constraints from run 004 on
   * - setup
     - 004
     - first rebuild without repair at placement, lane at -2.276 ns placed
     - setup repair at the end of placement and a late derate of 1.10 in synthesis (+0.129 ns)
   * - hold
     - 003
     - -0.067 ns (lane) and -0.164 ns (top) at placement, before the clock tree
     - clock tree and hold repair (+0.056 and +0.057 ns routed)
   * - overflow
     - 003
     - lane congested at the mouth of the channel under the gain SRAM and east of the
       kick-parameter SRAM
     - lane grown to 1292 x 918 um with a 142 um channel, a 140 um opening and a 50% density
       limit in both
   * - overflow
     - 006 to 010
     - 3 tracks left in the lane at global routing on the walled floorplan
     - detailed routing, with no violation left
   * - floorplan
     - 003
     - top capture SRAMs stacked at the south edge, sealing off the capture logic
     - capture SRAMs at the north and south edges of the west region, bands of 150 um
   * - grid connectivity
     - 002
     - core-wide Metal5 straps stopped the grid generator
     - Metal5 only over the kick-parameter SRAM, turned SRAMs reached by TopMetal1 via stacks
   * - grid connectivity
     - 006
     - TopMetal1 straps over full-height SRAM walls cut off from VDD
     - each wall leaves four rows free at one end
   * - utilization
     - 003, 004
     - 38% at the floorplan against 52%, set by the channel
     - SRAM walls and one logic region, 52.3% (run 006, ``5d96b4a``)
   * - channel width
     - 004
     - 40.32 um between lanes and 43.68 um from the west region, against 40 um
     - channel rounded down to the site grid, west region as wide as the capture SRAMs (run 005,
       ``1b222d6``)
   * - capacitance
     - 008
     - top inverter ``rebuffer2715`` at 302.7 fF against 300 fF after extraction
     - repair to 10% below the limit (``0ba0209``, run 009)
   * - sign-off bookkeeping
     - 004, 006
     - ``crossings`` with no entries, ``levels`` before the lane passed, ``record`` with moved
       figures
     - crossings listed with their schemes, lane signed off first, figures recorded in run 007
   * - bench
     - 008
     - ``flush_refresh``, where a refresh tapped before a flush wrote its gain after the bunch was
       read again
     - 48-cycle quiet gap after a flush (``581b979``)
   * - own check
     - 009
     - stream identity on ``flush_refresh``, whose sample resets the stream bench cannot play
     - the check refuses such a case and the main bench covers it (``44d689c``)

Not read or not checked
-----------------------

- The top has no removal check in the shift mode (see above), and the sign-off reports no
  clock-gate check of its own.
- The sign-off times the top against the lane's Liberty view, so no sign-off report covers a path
  across the boundary. The boundary figures come from the script alone, and no check holds the
  top to its half of the period.
- The sign-off path reports fold each wire delay into the next cell. The wire and cell split
  comes from the script.
- On port paths referenced to a clock pin the script differs from the sign-off by up to 35 ps
  (output hold at ``kick_data[32]``, fast corner, +0.147 against +0.181 ns). The tables above
  use the sign-off's figures.
- Global-route overflow is not a sign-off figure. The run index gives 4 tracks for the top of
  runs 009 and 010, while the log of run 010 shows 5 tracks before the last pass and none at the
  end.
- The typical corner was read but is not tabulated.
