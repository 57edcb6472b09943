// Shifts a stream through every scan chain of a routed netlist and records the scan outputs.
`timescale 1ns/10ps

module scan_shift_tb;

`ifdef SCAN_LANE
  localparam int CHAINS = 2;
`else
  localparam int CHAINS = 12;
`endif

  localparam real PERIOD = 40.0;  // every clock at 25 MHz in shift

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [];
  int cycles;
  int record;
  string stream_file;
  string record_file;

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN UNDER TEST
`ifdef SCAN_LANE
  bbf_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .ready(),
    .smp_valid(1'b0),
    .smp_bunch(7'd0),
    .smp_data(12'd0),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(12'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(),
    .cfg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .kick_valid(),
    .kick_bunch(),
    .kick_data(),
    .kick_innov()
  );
`else
  bbf_top dut (
    .core_clk(clk),
    .core_rst_n(1'b1),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sample_clk(clk),
    .sample_rst_n(1'b1),
    .sample_valid(1'b0),
    .sample_turn(1'b0),
    .sample_data(48'd0),
    .kick_valid(),
    .kick_turn(),
    .kick_data()
  );
`endif

  // SHIFT AND RECORD
  // scan_in changes and scan_out is sampled on the falling edge, so both are half a period
  // away from the shifting edge.
  initial begin
    if (!$value$plusargs("stream=%s", stream_file))
      $fatal(1, "no +stream= file");
    if (!$value$plusargs("record=%s", record_file))
      $fatal(1, "no +record= file");
    if (!$value$plusargs("cycles=%d", cycles))
      $fatal(1, "no +cycles= count");
    stream = new[cycles];
    $readmemb(stream_file, stream);
    record = $fopen(record_file, "w");

    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stream[cycle];
      @(negedge clk);
      $fwrite(record, "%b\n", scan_out);
    end

    $fclose(record);
    $finish;
  end

endmodule
