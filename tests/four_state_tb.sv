// Drives the RTL top from unknown state through its resets and reports unknown outputs.
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime SAMPLE_PERIOD = 8.006;
  localparam realtime REG_PERIOD = 40.0;
  localparam int TURN_WORDS = 104;
  localparam int TURNS = 8;
  localparam logic [31:0] ID_VALUE = 32'h0BBF_0002;

  logic core_clk = 1'b0;
  logic sample_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic sample_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic sample_valid = 1'b0;
  logic sample_turn = 1'b0;
  logic [47:0] sample_data = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = '0;

  wire reg_ack;
  wire [31:0] reg_rdata;
  wire kick_valid;
  wire kick_turn;
  wire [63:0] kick_data;
  wire [11:0] scan_out;

  bit core_released;
  bit sample_released;
  bit reg_released;
  bit access_done;
  int unknown_reg_ack;
  int unknown_kick_valid;
  int unknown_kick_turn;
  int unknown_scan_out;
  int unknown_reg_rdata;
  int kicks;
  int kicks_unknown_data;
  int kicks_nonzero;
  int failures;
  logic [31:0] id_read;
  realtime core_half;

  // CLOCKS
  // The three clocks start at different phases, as they are asynchronous in the system. The core
  // period comes from +period_ns, with the half period rounded to 1 ps.
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "no +period_ns= for the core clock");
    core_half = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    #1.3 forever #(core_half) core_clk = ~core_clk;
  end
  initial #2.9 forever #(SAMPLE_PERIOD / 2) sample_clk = ~sample_clk;
  initial #5.0 forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  bbf_top dut (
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

  // OUTPUT MONITORS
  // Each output is sampled on its own clock once every reset of its domain has been released.
  always @(posedge reg_clk) begin
    if (core_released && reg_released) begin
      if ($isunknown(reg_ack))
        unknown_reg_ack++;
      if (access_done && $isunknown(reg_rdata))
        unknown_reg_rdata++;
    end
  end

  always @(posedge sample_clk) begin
    if (core_released && sample_released) begin
      if ($isunknown(kick_valid))
        unknown_kick_valid++;
      if ($isunknown(kick_turn))
        unknown_kick_turn++;
      if (kick_valid === 1'b1) begin
        kicks++;
        if ($isunknown(kick_data))
          kicks_unknown_data++;
        else if (kick_data != '0)
          kicks_nonzero++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (core_released && $isunknown(scan_out))
      unknown_scan_out++;
  end

  // REGISTER ACCESS
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    @(posedge reg_clk iff reg_ack === 1'b1);
    read_data = reg_rdata;
    access_done = 1'b1;
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(posedge reg_clk iff reg_ack === 1'b0);
  endtask

  // SAMPLE STREAM
  // One marked word every 104 words, so that dealing starts at the first marker after the
  // lanes are ready.
  task automatic stream_samples(input int words);
    for (int word = 0; word < words; word++) begin
      @(negedge sample_clk);
      sample_valid = 1'b1;
      sample_turn = (word % TURN_WORDS) == 0;
      for (int position = 0; position < 4; position++)
        sample_data[12 * position +: 12] = 12'(word * 37 + position * 11);
    end
    @(negedge sample_clk);
    sample_valid = 1'b0;
    sample_turn = 1'b0;
  endtask

  task automatic check(input bit passed, input string name, input string detail);
    $display("%s %s: %s", passed ? "PASS" : "FAIL", name, detail);
    if (!passed)
      failures++;
  endtask

  // SEQUENCE
  // Every reset is held for at least 4 register clock cycles, the longest minimum length, and
  // the core reset is released last.
  initial begin
    logic [31:0] unused;

    #(4 * REG_PERIOD);
    reg_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    #(2 * REG_PERIOD);
    core_rst_n = 1'b1;

    // Reset synchronizers take two edges of each clock.
    repeat (3) @(posedge reg_clk);
    core_released = 1'b1;
    sample_released = 1'b1;
    reg_released = 1'b1;

    register_access(1'b0, 16'h0000, 32'h0, id_read);
    register_access(1'b1, 16'h0010, 32'hFFFF_FFFF, unused);
    stream_samples(TURNS * TURN_WORDS);
    repeat (40) @(posedge core_clk);

    $display("reg_rdata after the ID read: %h", id_read);
    $display("kick words: %0d, with unknown data: %0d, non-zero: %0d", kicks, kicks_unknown_data,
             kicks_nonzero);
    check(unknown_reg_ack == 0, "reg_ack known", $sformatf("%0d unknown samples", unknown_reg_ack));
    check(unknown_kick_valid == 0, "kick_valid known", $sformatf("%0d unknown samples", unknown_kick_valid));
    check(unknown_kick_turn == 0, "kick_turn known", $sformatf("%0d unknown samples", unknown_kick_turn));
    check(unknown_scan_out == 0, "scan_out known", $sformatf("%0d unknown samples", unknown_scan_out));
    check(!$isunknown(id_read) && unknown_reg_rdata == 0, "reg_rdata known after the first access",
          $sformatf("%0d unknown samples", unknown_reg_rdata));
    check(id_read === ID_VALUE, "ID read", $sformatf("%h", id_read));
    $finish;
  end

endmodule
