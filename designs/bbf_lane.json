{
  "top": "bbf_lane",
  "files": [
    "rtl/bbf_pkg.sv",
    "rtl/ihp/bbf_sync.sv",
    "rtl/ihp/bbf_reset_sync.sv",
    "rtl/ihp/bbf_clock_gate.sv",
    "rtl/ihp/bbf_mem_2p_256x32.sv",
    "rtl/ihp/bbf_mem_1p_256x48.sv",
    "rtl/bbf_state_path.sv",
    "rtl/bbf_recip.sv",
    "rtl/bbf_gain_pipe.sv",
    "rtl/bbf_lane_ctrl.sv",
    "rtl/bbf_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.65,
      "target_ns": 6.65
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bbf_tb",
    "files": [
      "rtl/ihp/bbf_mem_1p_256x32.sv",
      "rtl/bbf_sample_fifo.sv",
      "rtl/bbf_distributor.sv",
      "rtl/bbf_kick_merge.sv",
      "rtl/bbf_kick_fifo.sv",
      "rtl/bbf_capture.sv",
      "rtl/bbf_reg_port.sv",
      "rtl/bbf_regs.sv",
      "rtl/bbf_top.sv",
      "tb/bbf_tb_pkg.sv",
      "tb/bbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=turn_lane",
      "+test=markers",
      "+test=capture",
      "+test=regs",
      "+test=collide",
      "+test=freeze",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_reg",
      "+test=reset_all +seed=1",
      "+test=flush_refresh"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/bbf_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bbf_lane/config.mk",
    "sdc": [
      "constraints/bbf_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}