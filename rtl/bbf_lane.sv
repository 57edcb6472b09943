// Observer lane partition for 104 bunches.
module bbf_lane (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ready,

  input  logic        smp_valid,
  input  logic [6:0]  smp_bunch,
  input  logic [11:0] smp_data,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,      // reset bypass is done at the top
  input  logic [1:0]  scan_in,        // chains are stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]  scan_out,

  output logic        kick_valid,
  output logic [6:0]  kick_bunch,
  output logic [15:0] kick_data,
  output logic [15:0] kick_innov
);

  assign scan_out = 2'b00;

  // LANE REGISTERS
  logic [15:0] coef_a;
  logic [15:0] coef_b;
  logic [15:0] proc_noise;
  logic        gain_freeze;
  logic        gp_idle;

  // STATE PATH PORTS
  logic        sp_state_rd_en;
  logic [7:0]  sp_state_rd_addr;
  logic        sp_state_wr_en;
  logic [7:0]  sp_state_wr_addr;
  logic [31:0] sp_state_wr_data;
  logic        sp_gain_rd_en;
  logic [7:0]  sp_gain_rd_addr;
  logic        sp_kparam_rd_en;
  logic [7:0]  sp_kparam_rd_addr;
  logic        tap_valid;
  logic [6:0]  tap_bunch;
  logic [15:0] tap_noise;

  // GAIN PIPE PORTS
  logic        gp_gain_wr_en;
  logic [7:0]  gp_gain_wr_addr;
  logic [31:0] gp_gain_wr_data;
  logic        gp_cov_en;
  logic        gp_cov_we;
  logic [7:0]  gp_cov_addr;
  logic [47:0] gp_cov_wdata;

  // MEMORY PORTS
  logic        state_rd_en;
  logic [7:0]  state_rd_addr;
  logic [31:0] state_rd_data;
  logic        state_wr_en;
  logic [7:0]  state_wr_addr;
  logic [31:0] state_wr_data;
  logic        gain_rd_en;
  logic [7:0]  gain_rd_addr;
  logic [31:0] gain_rd_data;
  logic        gain_wr_en;
  logic [7:0]  gain_wr_addr;
  logic [31:0] gain_wr_data;
  logic        cov_en;
  logic        cov_we;
  logic [7:0]  cov_addr;
  logic [47:0] cov_wdata;
  logic [47:0] cov_rdata;
  logic        kparam_en;
  logic        kparam_we;
  logic [7:0]  kparam_addr;
  logic [47:0] kparam_wdata;
  logic [47:0] kparam_rdata;

  bbf_state_path u_state_path (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_bunch(smp_bunch),
    .smp_data(smp_data),
    .coef_a(coef_a),
    .coef_b(coef_b),
    .gain_freeze(gain_freeze),
    .state_rd_en(sp_state_rd_en),
    .state_rd_addr(sp_state_rd_addr),
    .state_rd_data(state_rd_data),
    .state_wr_en(sp_state_wr_en),
    .state_wr_addr(sp_state_wr_addr),
    .state_wr_data(sp_state_wr_data),
    .gain_rd_en(sp_gain_rd_en),
    .gain_rd_addr(sp_gain_rd_addr),
    .gain_rd_data(gain_rd_data),
    .kparam_rd_en(sp_kparam_rd_en),
    .kparam_rd_addr(sp_kparam_rd_addr),
    .kparam_rd_data(kparam_rdata),
    .tap_valid(tap_valid),
    .tap_bunch(tap_bunch),
    .tap_noise(tap_noise),
    .kick_valid(kick_valid),
    .kick_bunch(kick_bunch),
    .kick_data(kick_data),
    .kick_innov(kick_innov)
  );

  bbf_gain_pipe u_gain_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tap_valid(tap_valid),
    .tap_bunch(tap_bunch),
    .tap_noise(tap_noise),
    .coef_a(coef_a),
    .coef_b(coef_b),
    .proc_noise(proc_noise),
    .cov_en(gp_cov_en),
    .cov_we(gp_cov_we),
    .cov_addr(gp_cov_addr),
    .cov_wdata(gp_cov_wdata),
    .cov_rdata(cov_rdata),
    .gain_wr_en(gp_gain_wr_en),
    .gain_wr_addr(gp_gain_wr_addr),
    .gain_wr_data(gp_gain_wr_data),
    .idle(gp_idle)
  );

  bbf_lane_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ready(ready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .coef_a(coef_a),
    .coef_b(coef_b),
    .proc_noise(proc_noise),
    .gain_freeze(gain_freeze),
    .gp_idle(gp_idle),
    .sp_state_rd_en(sp_state_rd_en),
    .sp_state_rd_addr(sp_state_rd_addr),
    .sp_state_wr_en(sp_state_wr_en),
    .sp_state_wr_addr(sp_state_wr_addr),
    .sp_state_wr_data(sp_state_wr_data),
    .sp_gain_rd_en(sp_gain_rd_en),
    .sp_gain_rd_addr(sp_gain_rd_addr),
    .sp_kparam_rd_en(sp_kparam_rd_en),
    .sp_kparam_rd_addr(sp_kparam_rd_addr),
    .gp_gain_wr_en(gp_gain_wr_en),
    .gp_gain_wr_addr(gp_gain_wr_addr),
    .gp_gain_wr_data(gp_gain_wr_data),
    .gp_cov_en(gp_cov_en),
    .gp_cov_we(gp_cov_we),
    .gp_cov_addr(gp_cov_addr),
    .gp_cov_wdata(gp_cov_wdata),
    .state_rd_en(state_rd_en),
    .state_rd_addr(state_rd_addr),
    .state_wr_en(state_wr_en),
    .state_wr_addr(state_wr_addr),
    .state_wr_data(state_wr_data),
    .gain_rd_en(gain_rd_en),
    .gain_rd_addr(gain_rd_addr),
    .gain_wr_en(gain_wr_en),
    .gain_wr_addr(gain_wr_addr),
    .gain_wr_data(gain_wr_data),
    .cov_en(cov_en),
    .cov_we(cov_we),
    .cov_addr(cov_addr),
    .cov_wdata(cov_wdata),
    .kparam_en(kparam_en),
    .kparam_we(kparam_we),
    .kparam_addr(kparam_addr),
    .kparam_wdata(kparam_wdata),
    .state_rd_data(state_rd_data),
    .gain_rd_data(gain_rd_data),
    .cov_rdata(cov_rdata),
    .kparam_rdata(kparam_rdata)
  );

  // MEMORIES
  bbf_mem_2p_256x32 u_state (
    .clk(clk),
    .rd_en(state_rd_en),
    .rd_addr(state_rd_addr),
    .rd_data(state_rd_data),
    .wr_en(state_wr_en),
    .wr_addr(state_wr_addr),
    .wr_data(state_wr_data)
  );

  bbf_mem_2p_256x32 u_gain (
    .clk(clk),
    .rd_en(gain_rd_en),
    .rd_addr(gain_rd_addr),
    .rd_data(gain_rd_data),
    .wr_en(gain_wr_en),
    .wr_addr(gain_wr_addr),
    .wr_data(gain_wr_data)
  );

  bbf_mem_1p_256x48 u_cov (
    .clk(clk),
    .en(cov_en),
    .we(cov_we),
    .addr(cov_addr),
    .wdata(cov_wdata),
    .rdata(cov_rdata)
  );

  bbf_mem_1p_256x48 u_kparam (
    .clk(clk),
    .en(kparam_en),
    .we(kparam_we),
    .addr(kparam_addr),
    .wdata(kparam_wdata),
    .rdata(kparam_rdata)
  );

endmodule
