// Four-phase register port between the register clock and the core register bus.
module bbf_reg_port (
  input  logic        reg_clk,
  input  logic        hs_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  logic        req_level;     // register clock, crosses to the core
  logic        ack_sync;
  logic        reg_start;
  logic        reg_done;
  logic        held_we;       // register clock, no reset
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;     // core clock, crosses back
  logic        req_sync;
  logic        core_start;
  logic        abandoned;
  logic [31:0] core_rdata;    // core clock, no reset
  logic        held_clk;
  logic        rdata_clk;
  logic        bus_clk;
  logic        core_rdata_clk;

  // REGISTER SIDE
  bbf_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (hs_rst_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // A new request waits until the acknowledge of the last one has gone.
  assign reg_start = reg_req && !req_level && !ack_sync;
  assign reg_done  = req_level && ack_sync && reg_req && !reg_ack;

  always_ff @(posedge reg_clk or negedge hs_rst_n) begin
    if (!hs_rst_n) begin
      req_level <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      if (reg_start) begin
        req_level <= 1'b1;
      end else if (ack_sync && !reg_req) begin
        req_level <= 1'b0;
      end
      reg_ack <= req_level && ack_sync && reg_req;
    end
  end

  // Access latches and read data keep their values through either reset, so their gates take no
  // reset term.
  bbf_clock_gate u_held_gate (
    .clk         (reg_clk),
    .enable      (reg_start),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_we    <= reg_we;
    held_addr  <= reg_addr;
    held_wdata <= reg_wdata;
  end

  bbf_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (reg_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= core_rdata;
  end

  // CORE SIDE
  bbf_sync u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_level),
    .q     (req_sync)
  );

  assign core_start = req_sync && !bus_req && !ack_level;

  // A request that falls while the bus access runs was dropped by a register-side reset. The access
  // still completes on the bus, but is not acknowledged, so that a request raised again after the
  // reset gets an access of its own.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_req   <= 1'b0;
      ack_level <= 1'b0;
      abandoned <= 1'b0;
    end else if (core_start) begin
      bus_req   <= 1'b1;
      abandoned <= 1'b0;
    end else if (bus_req) begin
      if (!req_sync) begin
        abandoned <= 1'b1;
      end
      if (bus_ack) begin
        bus_req   <= 1'b0;
        ack_level <= req_sync && !abandoned;
      end
    end else if (!req_sync) begin
      ack_level <= 1'b0;
    end
  end

  bbf_clock_gate u_bus_gate (
    .clk         (core_clk),
    .enable      (core_start),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_we    <= held_we;
    bus_addr  <= held_addr;
    bus_wdata <= held_wdata;
  end

  bbf_clock_gate u_core_rdata_gate (
    .clk         (core_clk),
    .enable      (bus_req && bus_ack),
    .test_enable (scan_en),
    .gated_clk   (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata <= bus_rdata;
  end

endmodule
