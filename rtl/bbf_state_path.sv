// Per-bunch predict, update and kick of one lane, one sample per cycle.
module bbf_state_path
  import bbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [6:0]  smp_bunch,
  input  logic [11:0] smp_data,

  input  logic [15:0] coef_a,
  input  logic [15:0] coef_b,
  input  logic        gain_freeze,

  output logic        state_rd_en,
  output logic [7:0]  state_rd_addr,
  input  logic [31:0] state_rd_data,
  output logic        state_wr_en,
  output logic [7:0]  state_wr_addr,
  output logic [31:0] state_wr_data,

  output logic        gain_rd_en,
  output logic [7:0]  gain_rd_addr,
  input  logic [31:0] gain_rd_data,

  output logic        kparam_rd_en,
  output logic [7:0]  kparam_rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [47:0] kparam_rd_data,   // phi[7:0] lies below the table step
  // verilator lint_on UNUSEDSIGNAL

  output logic        tap_valid,
  output logic [6:0]  tap_bunch,
  output logic [15:0] tap_noise,

  output logic        kick_valid,
  output logic [6:0]  kick_bunch,
  output logic [15:0] kick_data,
  output logic [15:0] kick_innov
);

  localparam logic [STRIDE_WIDTH-1:0] LAST_PHASE = STRIDE_WIDTH'(GAIN_STRIDE - 1);

  // Register names end in the cycle they are valid in, counted from the
  // cycle the sample is at the lane ports.

  function automatic logic signed [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [15:0] sine(input logic [7:0] angle);
    logic [6:0]  index;
    logic [14:0] magnitude;
    index = angle[6] ? 7'd64 - {1'b0, angle[5:0]} : {1'b0, angle[5:0]};
    magnitude = quarter_sine(index);
    return angle[7] ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
  endfunction

  function automatic logic [STRIDE_WIDTH-1:0] stride_residue(input logic [6:0] bunch);
    return STRIDE_WIDTH'(bunch % 7'(GAIN_STRIDE));
  endfunction

  // VALID, BUNCH AND SAMPLE DELAY LINES
  logic [12:1] valid;
  logic [6:0]  bunch [1:12];
  logic [11:0] sample [1:5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[11:1], smp_valid};
    end
  end

  always_ff @(posedge clk) begin
    bunch[1] <= smp_bunch;
    sample[1] <= smp_data;
    for (int stage = 2; stage <= 12; stage++) begin
      bunch[stage] <= bunch[stage-1];
    end
    for (int stage = 2; stage <= 5; stage++) begin
      sample[stage] <= sample[stage-1];
    end
  end

  // MEMORY READS
  assign state_rd_en = valid[1];
  assign state_rd_addr = {1'b0, bunch[1]};
  assign gain_rd_en = valid[1];
  assign gain_rd_addr = {1'b0, bunch[1]};
  assign kparam_rd_en = valid[1];
  assign kparam_rd_addr = {1'b0, bunch[1]};

  // TAP PHASE AND DECISION
  logic [STRIDE_WIDTH-1:0] phase;
  logic [STRIDE_WIDTH-1:0] phase_next;
  logic                    tap_hit_2;

  always_comb begin
    phase_next = phase;
    if (valid[1] && bunch[1] == 7'd0) begin
      phase_next = (phase == LAST_PHASE) ? '0 : phase + 1'b1;
    end
  end

  // The freeze is applied at the last tap flop, so no tap leaves the state
  // path later than one cycle after gain_freeze rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= LAST_PHASE;
      tap_hit_2 <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      phase <= phase_next;
      tap_hit_2 <= valid[1] && stride_residue(bunch[1]) == phase_next;
      tap_valid <= tap_hit_2 && !gain_freeze;
    end
  end

  // READ DATA REGISTERS
  // SRAM data arrives late in cycle 2, so it goes straight into flops.
  logic signed [15:0] x1_3;
  logic signed [15:0] x2_3;
  logic signed [15:0] k1_3;
  logic signed [15:0] k2_3;
  logic [7:0]         angle_3;
  logic signed [15:0] kick_gain_3;

  always_ff @(posedge clk) begin
    x1_3 <= state_rd_data[15:0];
    x2_3 <= state_rd_data[31:16];
    k1_3 <= gain_rd_data[15:0];
    k2_3 <= gain_rd_data[31:16];
    kick_gain_3 <= kparam_rd_data[15:0];
    angle_3 <= kparam_rd_data[31:24];
    tap_noise <= kparam_rd_data[47:32];
  end

  assign tap_bunch = bunch[3];

  // PREDICT PRODUCTS
  logic signed [31:0] predict_a_4;
  logic signed [31:0] predict_b_4;
  logic signed [15:0] x1_4;
  logic signed [15:0] k1_4;
  logic signed [15:0] k2_4;
  logic [7:0]         angle_4;
  logic signed [15:0] kick_gain_4;

  always_ff @(posedge clk) begin
    predict_a_4 <= $signed(coef_a) * x1_3;
    predict_b_4 <= $signed(coef_b) * x2_3;
    x1_4 <= x1_3;
    k1_4 <= k1_3;
    k2_4 <= k2_3;
    angle_4 <= angle_3;
    kick_gain_4 <= kick_gain_3;
  end

  // PREDICT SUM
  logic signed [18:0] predict_round;
  logic signed [15:0] x1p_5;
  logic signed [15:0] x2p_5;
  logic signed [15:0] k1_5;
  logic signed [15:0] k2_5;
  logic [7:0]         angle_5;
  logic signed [15:0] kick_gain_5;

  assign predict_round = 19'((33'(predict_a_4) + 33'(predict_b_4) + 33'sd8192) >>> 14);

  always_ff @(posedge clk) begin
    x1p_5 <= sat16(predict_round);
    x2p_5 <= x1_4;
    k1_5 <= k1_4;
    k2_5 <= k2_4;
    angle_5 <= angle_4;
    kick_gain_5 <= kick_gain_4;
  end

  // INNOVATION AND COEFFICIENT LOOKUP
  logic signed [16:0] innovation;
  logic signed [15:0] innov_6;
  logic signed [15:0] x1p_6;
  logic signed [15:0] x2p_6;
  logic signed [15:0] k1_6;
  logic signed [15:0] k2_6;
  logic signed [15:0] cosine_6;
  logic signed [15:0] sine_6;
  logic signed [15:0] kick_gain_6;

  assign innovation = 17'($signed({sample[5], 4'b0000})) - 17'(x1p_5);

  always_ff @(posedge clk) begin
    innov_6 <= sat16(19'(innovation));
    x1p_6 <= x1p_5;
    x2p_6 <= x2p_5;
    k1_6 <= k1_5;
    k2_6 <= k2_5;
    cosine_6 <= sine(angle_5 + 8'd64);
    sine_6 <= sine(angle_5);
    kick_gain_6 <= kick_gain_5;
  end

  // UPDATE AND COEFFICIENT PRODUCTS
  // Only bits 31:14 of each product are kept. Rounding by 15 then becomes
  // (high + 1) >>> 1 in the next cycle, so no adder follows the multiplier.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [31:0] update_1;
  logic signed [31:0] update_2;
  logic signed [31:0] coef_cos;
  logic signed [31:0] coef_sin;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [17:0] update_1_7;
  logic signed [17:0] update_2_7;
  logic signed [17:0] coef_cos_7;
  logic signed [17:0] coef_sin_7;
  logic signed [15:0] x1p_7;
  logic signed [15:0] x2p_7;
  logic signed [15:0] innov_7;

  assign update_1 = k1_6 * innov_6;
  assign update_2 = k2_6 * innov_6;
  assign coef_cos = kick_gain_6 * cosine_6;
  assign coef_sin = kick_gain_6 * sine_6;

  always_ff @(posedge clk) begin
    update_1_7 <= update_1[31:14];
    update_2_7 <= update_2[31:14];
    coef_cos_7 <= coef_cos[31:14];
    coef_sin_7 <= coef_sin[31:14];
    x1p_7 <= x1p_6;
    x2p_7 <= x2p_6;
    innov_7 <= innov_6;
  end

  // UPDATE SUM AND COEFFICIENT ROUNDING
  logic signed [17:0] correction_1;
  logic signed [17:0] correction_2;
  logic signed [17:0] cphi_round;
  logic signed [17:0] sphi_round;
  logic signed [15:0] x1n_8;
  logic signed [15:0] x2n_8;
  logic signed [15:0] cphi_8;
  logic signed [15:0] sphi_8;
  logic signed [15:0] innov_8;

  assign correction_1 = (update_1_7 + 18'sd1) >>> 1;
  assign correction_2 = (update_2_7 + 18'sd1) >>> 1;
  assign cphi_round = (coef_cos_7 + 18'sd1) >>> 1;
  assign sphi_round = (coef_sin_7 + 18'sd1) >>> 1;

  always_ff @(posedge clk) begin
    x1n_8 <= sat16(19'(18'(x1p_7) + correction_1));
    x2n_8 <= sat16(19'(18'(x2p_7) + correction_2));
    cphi_8 <= sat16(19'(cphi_round));
    sphi_8 <= sat16(19'(sphi_round));
    innov_8 <= innov_7;
  end

  // STATE WRITE-BACK
  assign state_wr_en = valid[8];
  assign state_wr_addr = {1'b0, bunch[8]};
  assign state_wr_data = {x2n_8, x1n_8};

  // KICK PRODUCTS
  logic signed [31:0] kick_1_9;
  logic signed [31:0] kick_2_9;
  logic signed [15:0] innov_9;

  always_ff @(posedge clk) begin
    kick_1_9 <= cphi_8 * x1n_8;
    kick_2_9 <= sphi_8 * x2n_8;
    innov_9 <= innov_8;
  end

  // KICK SUM AND ROUNDING
  logic signed [16:0] kick_round;
  logic signed [16:0] kick_round_10;
  logic signed [15:0] innov_10;

  assign kick_round = 17'((33'(kick_1_9) + 33'(kick_2_9) + 33'sd32768) >>> 16);

  always_ff @(posedge clk) begin
    kick_round_10 <= kick_round;
    innov_10 <= innov_9;
  end

  // KICK SATURATION
  logic signed [15:0] kick_11;
  logic signed [15:0] innov_11;

  always_ff @(posedge clk) begin
    kick_11 <= sat16(19'(kick_round_10));
    innov_11 <= innov_10;
  end

  // OUTPUT REGISTER
  // Stage 11 has no logic ahead of the port flops, so the placer can put
  // them at the south edge and spend the cycle on the wire.
  always_ff @(posedge clk) begin
    kick_data <= kick_11;
    kick_innov <= innov_11;
  end

  assign kick_valid = valid[12];
  assign kick_bunch = bunch[12];

endmodule
