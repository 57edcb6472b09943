// Runs the gain pipe beside a mutated copy on random taps and compares every port.
`timescale 1ns/1ps

module gain_pipe_compare_tb;

  import bbf_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        tap_valid = 1'b0;
  logic [6:0]  tap_bunch = '0;
  logic [15:0] tap_noise = '0;
  logic [15:0] coef_a = '0;
  logic [15:0] coef_b = '0;
  logic [15:0] proc_noise = '0;
  logic [47:0] cov_rdata = '0;

  logic        cov_en [2];
  logic        cov_we [2];
  logic [7:0]  cov_addr [2];
  logic [47:0] cov_wdata [2];
  logic        gain_wr_en [2];
  logic [7:0]  gain_wr_addr [2];
  logic [31:0] gain_wr_data [2];
  logic        idle [2];

  bbf_gain_pipe u_original (
    .clk, .rst_n, .scan_en, .tap_valid, .tap_bunch, .tap_noise, .coef_a, .coef_b, .proc_noise,
    .cov_en(cov_en[0]), .cov_we(cov_we[0]), .cov_addr(cov_addr[0]), .cov_wdata(cov_wdata[0]),
    .cov_rdata, .gain_wr_en(gain_wr_en[0]), .gain_wr_addr(gain_wr_addr[0]),
    .gain_wr_data(gain_wr_data[0]), .idle(idle[0])
  );

  bbf_gain_pipe_mutant u_mutant (
    .clk, .rst_n, .scan_en, .tap_valid, .tap_bunch, .tap_noise, .coef_a, .coef_b, .proc_noise,
    .cov_en(cov_en[1]), .cov_we(cov_we[1]), .cov_addr(cov_addr[1]), .cov_wdata(cov_wdata[1]),
    .cov_rdata, .gain_wr_en(gain_wr_en[1]), .gain_wr_addr(gain_wr_addr[1]),
    .gain_wr_data(gain_wr_data[1]), .idle(idle[1])
  );

  always #5 clk = !clk;

  // CHECKS
  // After a reset in the middle of a run the stores are refilled out of step, so only
  // written data is compared there. Data on idle ports is counted, not failed.
  longint cycles = 200000;
  longint cycle = 0;
  longint idle_port_differences = 0;
  longint read_data_differences = 0;
  longint since_reset = 0;
  longint latest_difference = 0;
  longint writes = 0;
  int     resets = 0;
  bit     later_resets = 1'b0;
  int     failures = 0;

  task automatic fail(input string what);
    failures++;
    if (failures <= 10) begin
      $error("cycle %0d: %s differs", cycle, what);
    end
  endtask

  always @(negedge clk) begin
    since_reset = rst_n ? since_reset + 1 : 0;
    if (rst_n) begin
      if (cov_en[0] !== cov_en[1]) fail("cov_en");
      if (cov_we[0] !== cov_we[1]) fail("cov_we");
      if (cov_addr[0] !== cov_addr[1] && cov_en[0]) fail("cov_addr");
      if (gain_wr_en[0] !== gain_wr_en[1]) fail("gain_wr_en");
      if (gain_wr_addr[0] !== gain_wr_addr[1] && gain_wr_en[0]) fail("gain_wr_addr");
      if (idle[0] !== idle[1]) fail("idle");
      if (cov_we[0] && cov_wdata[0] !== cov_wdata[1]) fail("cov_wdata on a write");
      if (gain_wr_en[0] && gain_wr_data[0] !== gain_wr_data[1]) fail("gain_wr_data on a write");
      writes += cov_we[0] + gain_wr_en[0];
      if (cov_wdata[0] !== cov_wdata[1] || gain_wr_data[0] !== gain_wr_data[1]
          || cov_addr[0] !== cov_addr[1] || gain_wr_addr[0] !== gain_wr_addr[1]) begin
        if (later_resets) begin
          idle_port_differences++;
          read_data_differences += cov_en[0] && cov_wdata[0] !== cov_wdata[1];
          latest_difference = (since_reset > latest_difference) ? since_reset : latest_difference;
        end else begin
          fail("an idle port");
        end
      end
    end
  end

  // STIMULUS
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    later_resets = $test$plusargs("later_resets");

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    resets = 1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      tap_valid <= ($urandom_range(99) < 30);
      tap_bunch <= 7'($urandom_range(LANE_BUNCHES - 1));
      tap_noise <= 16'($urandom);
      cov_rdata <= {$urandom, $urandom};
      if ($urandom_range(999) == 0) begin
        coef_a <= 16'($urandom);
        coef_b <= 16'($urandom);
        proc_noise <= 16'($urandom);
      end
      if (later_resets && $urandom_range(4999) == 0) begin
        rst_n <= 1'b0;
        resets++;
      end else begin
        rst_n <= 1'b1;
      end
    end

    $display("gain pipe compare: %0d cycles, %0d resets, %0d writes, %0d failures",
             cycles, resets, writes, failures);
    $display("gain pipe compare: data apart on idle ports in %0d cycles, %0d of them covariance reads, the latest %0d cycles after a reset",
             idle_port_differences, read_data_differences, latest_difference);
    if (failures != 0 || writes == 0) begin
      $fatal(1, "gain pipe compare failed");
    end
    $finish;
  end

endmodule
