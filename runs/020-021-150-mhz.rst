Runs 020 and 021: the 150 MHz speed grade
=========================================

The job was release 1.3's function at a core clock of 150 MHz at the slow corner, at both levels and
flat, with the footprint, register map, access timing and latency of release 1.3. The sign-off
period is 6.65 ns, because the locked testbench's ``freeze`` stimulus finds no register phase at
a bench period of 6.668 ns (the rounded 6.667 ns) or 6.66 ns ("Antares-BBF specification", section
"Rates").

Run 020 is the working build: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit
``f6b55be`` (layouts of both levels, then every own check), and ``make signoff-top
SIGNOFF_FLAGS=--record`` again at ``28ca1bb`` after the top's spare clusters were raised to 50. It
gave ``SIGNOFF PASS bbf_lane`` (29 passed) and ``SIGNOFF PASS bbf_top`` (30 passed), both at
6.65 ns with the period goals and the power ceiling of 188.2 mW met. Run 021, the release run
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``28ca1bb``, was started but did
not finish within the session, so release 1.4 is not made.

.. code-block:: text

   figures: power_mw=40.894 period_ns=6.65 setup_slack_ns=0.1095 hold_slack_ns=0.048217
   SIGNOFF PASS bbf_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack        45 of 45 items passed, 60 s
   PASS  clocks       19 of 19 items passed, 81 s
   PASS  power        5 of 5 items passed, 156 s
   PASS  ir           2 of 2 items passed, 279 s
   PASS  lvs          11 of 11 items passed, 410 s
   PASS  drc          3 of 3 items passed, 504 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: power_mw=183.38 period_ns=6.65 setup_slack_ns=0.5114 hold_slack_ns=0.074682
   SIGNOFF PASS bbf_top: 30 passed; not applicable: frozen, rebuilt, faults, record

   LATENCY 18 core cycles, 189197 words (17 core periods from the read edge to the write edge)
   LATENCY 18 core cycles, 187187 words (17 core periods from the read edge to the write edge)
   PASS stream identity: 0 of 48 checks failed          (6.65 ns, then 7.272 ns)
     CHECK func slow worst setup slack (ns)              0.086  limit >=0      PASS
     CHECK func fast worst hold slack (ns)               0.040  limit >=0      PASS
     CHECK slow core_clk insertion (ns)                  2.495  limit <=5.1    PASS
     CHECK slow core_clk skew, all core flops (ns)       0.349  limit <=0.7    PASS
   boundary slow: PASS, 24 groups within the top's share
   BOUNDARY CHECK PASS
   FAIL reg_wdata[0] hold: negative slack -0.081815 ns
   VIEWS CHECK FAIL (1 of the checks)
   FOOTPRINT PASS
   FOOTPRINT SELF-TEST PASS
   CORNER POWER PASS

The own checks above ran on the top with 36 spare clusters (``f6b55be``), except the views check,
which ran on the top with 50 (``28ca1bb``). On the 36-cluster top the views check failed on
``scan_en`` in shift at slow instead (29.5 ps pessimistic through the view, tolerance 10 ps), and the
spare reach was 335 to 357 um, which led to the 50 clusters (276 to 285 um).

.. image:: 020-bbf_lane_routed.png
   :alt: routed lane of run 020, 1303 x 741 um, SRAM walls at both ends and the logic between

.. image:: 020-bbf_top_routed.png
   :alt: routed top of run 020, 5796 x 1164 um, four lanes in a row between the north and south bands

Paths before
------------

Release 1.3's routed layouts (run 018's, rebuilt at ``26d51c5``) were timed at 6.667 ns with the
sign-off's netlists, extraction and effective constraints, with the lane's port budgets cut to half
of the new period. Only SRAM reads failed: 38 endpoints in each lane, all from the four SRAMs'
``A_DOUT`` into ``memory_hold`` and the state path's ``x1_3`` and ``x2_3``. The top alone, timed
against the lane's views, failed nowhere, and the flat top failed only in the lanes. At the lane
pins the flat boundary report gave the top's side of the register bus to lane 3 -0.119 ns
(``bus_addr[9]`` to ``addr_q[9]``) and of the bus back -0.111 ns (``cfg_rdata[24]``), with the lane
sides at 2.07 and 2.26 ns.

.. list-table:: Setup endpoints within 0.5 ns of failing, release 1.3's layouts timed at 6.667 ns, slow corner, sign-off extraction (``scripts/period_paths.tcl``, ``scripts/period_groups.py``)
   :header-rows: 1

   * - Level
     - Group
     - Failing
     - TNS (ns)
     - Worst slack (ns)
     - Worst path
     - Launch / capture clock (ns)
   * - lane
     - SRAM read
     - 38
     - -3.346
     - -0.178
     - u_state.u_macro/A_DOUT[13] to u_ctrl.memory_hold[13]$_DFF_P_/D
     - 0.7498 / 0.9231
   * - lane
     - lane register access
     - 0
     - 0.000
     - 0.310
     - u_ctrl.coef_b[1]$_DFFE_PN0P_/Q to u_state_path.predict_b_4[29]$_DFF_P_/D
     - 0.8671 / 0.8354
   * - lane
     - gain pipe: gain read, multipliers and Newton steps
     - 0
     - 0.000
     - 0.267
     - u_gain_pipe.unit_x[0][4]$_DFFE_PP_/Q to u_gain_pipe.product[0][30]$_DFF_P_/D
     - 0.8525 / 0.8153
   * - lane
     - state path multipliers
     - 0
     - 0.000
     - 0.370
     - u_state_path.x1n_8[1]$_DFF_P_/Q to u_state_path.kick_1_9[30]$_DFF_P_/D
     - 0.8248 / 0.8334
   * - lane
     - other
     - 0
     - 0.000
     - 0.500
     - rst_n to u_ctrl.u_rdata_gate.u_cell/GATE
     - - / 0.4461
   * - top
     - SRAM read
     - 0
     - 0.000
     - 0.252
     - u_capture.u_capture0.u_macro/A_DOUT[27] to u_capture.read_data[27]$_DFF_P_/D
     - 1.7935 / 1.9090
   * - top
     - top register bus
     - 0
     - 0.000
     - 0.011
     - u_regs.state[0]$_DFFE_PP0P_/Q to u_regs.bus_rdata[25]$_DFFE_PP_/D
     - 1.8437 / 1.8459
   * - top
     - distributor and kick merge
     - 0
     - 0.000
     - 0.130
     - u_regs.capture_bunch[1]$_DFF_PP0_/Q to u_kick_merge.capture_data[30]$_DFF_P_/D
     - 1.9396 / 1.8438
   * - flat
     - SRAM read
     - 152
     - -13.387
     - -0.178
     - u_lane1/u_state.u_macro/A_DOUT[13] to u_lane1/u_ctrl.memory_hold[13]$_DFF_P_/D
     - 1.8128 / 1.9861
   * - flat
     - lane register access
     - 0
     - 0.000
     - 0.310
     - u_lane2/u_ctrl.coef_b[1]$_DFFE_PN0P_/Q to u_lane2/u_state_path.predict_b_4[29]$_DFF_P_/D
     - 1.8664 / 1.8348
   * - flat
     - top register bus
     - 0
     - 0.000
     - 0.011
     - u_regs.state[0]$_DFFE_PP0P_/Q to u_regs.bus_rdata[25]$_DFFE_PP_/D
     - 1.8437 / 1.8459
   * - flat
     - distributor and kick merge
     - 0
     - 0.000
     - 0.130
     - u_regs.capture_bunch[1]$_DFF_PP0_/Q to u_kick_merge.capture_data[30]$_DFF_P_/D
     - 1.9396 / 1.8438
   * - flat
     - gain pipe: gain read, multipliers and Newton steps
     - 0
     - 0.000
     - 0.266
     - u_lane1/u_gain_pipe.unit_x[0][4]$_DFFE_PP_/Q to u_lane1/u_gain_pipe.product[0][30]$_DFF_P_/D
     - 1.9155 / 1.8777
   * - flat
     - state path multipliers
     - 0
     - 0.000
     - 0.370
     - u_lane1/u_state_path.x1n_8[1]$_DFF_P_/Q to u_lane1/u_state_path.kick_1_9[30]$_DFF_P_/D
     - 1.8878 / 1.8964

Fixes
-----

- SRAM clock advance: each lane SRAM's clock pins are fed from two tree stages above their leaf
  through a buffer of their own, 0.09 to 0.19 ns earlier, against an address side with 1.4 ns or
  more to spare ("Antares-BBF specification", section "SRAM clock advance").
- Register-bus split: the top takes 0.6 T on ``cfg_*`` at the lane pins and the lane 0.4 T, in the
  lane's SDC, its sign-off limits, the budget views and the boundary check. No stage was added to
  the bus.
- Extraction calibration of the layout against the sign-off per level (leaf clock nets and other
  nets), since the layout's extractor counts the cells' own Metal1 as ground.
- The reset bound falls to 6.4 ns, and the crossing bounds were derived again.
- The top keeps 50 spare clusters.

Paths after
-----------

.. list-table:: Sign-off at 6.65 ns, slow corner (run 020)
   :header-rows: 1

   * - Level
     - Setup slack (ns), release 1.3 at 6.667 ns
     - Setup slack (ns), 6.65 ns
     - Hold slack (ns), fast corner
   * - lane
     - -0.178 (SRAM read)
     - +0.110
     - +0.048
   * - top
     - +0.011 (register bus), timed against the lane's views
     - +0.511
     - +0.075
   * - flat (36-cluster top)
     - -0.178 (SRAM read in the lanes)
     - +0.086
     - +0.040

Power at the typical corner on the workload window: lane 40.89 mW (40.08 in release 1.3), block
183.38 mW (179.57) against the ceiling of 188.2 mW. At 137.5 MHz, from 7.272 ns activity on the
same layouts (a copy of the project with the period of design.json set to 7.272 ns and the cases
made at that period, sign-off ``power`` alone), the lane draws 40.22 mW and the top's own cells
19.02 mW, so the block 179.9 mW, under the 186.0 mW of release 1.3.

``make correlation`` on run 020's layouts passes on the lane at both corners and on the top at
the fast corner. The top's slow clock arrivals come out 21.3 ps late against 20 ps (listed).

Not done or failed
------------------

- Run 021, the release run from a clean checkout, did not finish, so release 1.4 is not made.
- The views check fails on the wrapper's ``reg_wdata[0]`` hold (-0.082 ns at slow, chip flop
  clocked at the pin with no tree) on the 50-cluster top.
- The own checks, corner power and spare reach were not run again on the 50-cluster top.
- The ``freeze`` run of the locked testbench fails at 6.667 and 6.66 ns, so the bench at exactly
  150 MHz is not run.
- The release of the core and flush synchronizers one cycle apart is not simulated.
