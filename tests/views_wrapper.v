// Chip-side harness that instantiates the hardened top between chip flops.
module views_wrapper (
  input         core_clk,
  input         core_rst_n,
  input         reg_clk,
  input         reg_rst_n,
  input         reg_req,
  input         reg_we,
  input  [15:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  input         scan_en,
  input         test_mode,
  input  [11:0] scan_in,
  output [11:0] scan_out,
  input         sample_clk,
  input         sample_rst_n,
  input         sample_valid,
  input         sample_turn,
  input  [47:0] sample_data,
  output        kick_valid,
  output        kick_turn,
  output [63:0] kick_data
);

  wire wdata_first;  // chip flop to reg_wdata[0]
  wire kick_first;   // kick_data[0] to chip flop

  // CHIP FLOPS
  // Each flop runs on the clock of the port it meets, as the interface assigns it.
  sg13g2_dfrbpq_1 u_wdata_reg (
    .D(reg_wdata[0]),
    .CLK(reg_clk),
    .RESET_B(reg_rst_n),
    .Q(wdata_first)
  );

  sg13g2_dfrbpq_1 u_kick_reg (
    .D(kick_first),
    .CLK(sample_clk),
    .RESET_B(sample_rst_n),
    .Q(kick_data[0])
  );

  // HARDENED TOP
  bbf_top u_top (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata({reg_wdata[31:1], wdata_first}),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .sample_valid(sample_valid),
    .sample_turn(sample_turn),
    .sample_data(sample_data),
    .kick_valid(kick_valid),
    .kick_turn(kick_turn),
    .kick_data({kick_data[63:1], kick_first})
  );

endmodule

// Top with every pin on a port of the same name, for the plain SDC views of the top.
module views_top_ports (
  input         core_clk,
  input         core_rst_n,
  input         reg_clk,
  input         reg_rst_n,
  input         reg_req,
  input         reg_we,
  input  [15:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  input         scan_en,
  input         test_mode,
  input  [11:0] scan_in,
  output [11:0] scan_out,
  input         sample_clk,
  input         sample_rst_n,
  input         sample_valid,
  input         sample_turn,
  input  [47:0] sample_data,
  output        kick_valid,
  output        kick_turn,
  output [63:0] kick_data
);

  bbf_top u_top (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sample_clk(sample_clk),
    .sample_rst_n(sample_rst_n),
    .sample_valid(sample_valid),
    .sample_turn(sample_turn),
    .sample_data(sample_data),
    .kick_valid(kick_valid),
    .kick_turn(kick_turn),
    .kick_data(kick_data)
  );

endmodule

// Lane with every pin on a port of the same name, for the plain SDC views of the lane.
module views_lane_ports (
  input         clk,
  input         rst_n,
  output        ready,
  input         smp_valid,
  input  [6:0]  smp_bunch,
  input  [11:0] smp_data,
  input         cfg_req,
  input         cfg_we,
  input  [11:0] cfg_addr,
  input  [31:0] cfg_wdata,
  output        cfg_ack,
  output [31:0] cfg_rdata,
  input         scan_en,
  input         test_mode,
  input  [1:0]  scan_in,
  output [1:0]  scan_out,
  output        kick_valid,
  output [6:0]  kick_bunch,
  output [15:0] kick_data,
  output [15:0] kick_innov
);

  bbf_lane u_lane (
    .clk(clk),
    .rst_n(rst_n),
    .ready(ready),
    .smp_valid(smp_valid),
    .smp_bunch(smp_bunch),
    .smp_data(smp_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .kick_valid(kick_valid),
    .kick_bunch(kick_bunch),
    .kick_data(kick_data),
    .kick_innov(kick_innov)
  );

endmodule
