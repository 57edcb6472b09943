// Merge of the four lanes' kicks into position order, with the fill mask.
module bbf_kick_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush_n,
  input  logic         scan_en,

  input  logic [3:0]   kick_valid,
  input  logic [27:0]  kick_bunch,      // lane p at [7p+6:7p]
  input  logic [63:0]  kick_data,       // lane p at [16p+15:16p]
  input  logic [63:0]  kick_innov,

  input  logic         word_valid,
  input  logic         word_turn,
  input  logic [1:0]   word_rotation,

  input  logic         mask_we,
  input  logic [3:0]   mask_index,
  input  logic [31:0]  mask_wdata,
  output logic [31:0]  mask_rdata,

  input  logic [8:0]   capture_bunch,
  output logic         capture_valid,
  output logic [31:0]  capture_data,    // {innovation, masked kick}

  output logic         out_valid,
  output logic         out_turn,
  output logic [63:0]  out_data         // position i at [16i+15:16i]
);

  localparam int MASK_WORDS = 13;

  // FILL MASK
  // One gate per mask word, so that a write loads its 32 flops without a hold mux.
  logic [415:0] fill_mask;

  // The gates stay open while reset is asserted, so that the banks see a clock edge and clear
  // from any start state, also where the reset has no edge of its own.
  for (genvar j = 0; j < MASK_WORDS; j++) begin : g_mask
    logic        gated_clk;
    logic [31:0] word;

    bbf_clock_gate u_gate (
      .clk         (clk),
      .enable      ((mask_we && mask_index == 4'(j)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= mask_wdata;
      end
    end

    assign fill_mask[32*j +: 32] = word;
  end

  logic [511:0] mask_words;             // words 13 to 15 read 0

  assign mask_words = {96'd0, fill_mask};
  assign mask_rdata = mask_words[32*mask_index +: 32];

  // TRANSPORT FROM THE LANES
  logic [3:0]  lane_valid;
  logic [27:0] lane_bunch;
  logic [63:0] lane_kick;
  logic [63:0] lane_innov;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= kick_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_bunch <= kick_bunch;
    lane_kick  <= kick_data;
    lane_innov <= kick_innov;
  end

  // MASK PER LANE
  // Lane p holds global bunches 4k + p, so each lane selects from its own 104 mask bits.
  // The select is taken from the lane's bunch port and registered with the transport stage,
  // because the 104:1 mux and the reorder did not fit one cycle after placement.
  logic [3:0]  keep_next;
  logic [3:0]  lane_keep;
  logic [63:0] masked;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic [127:0] lane_mask;

    for (genvar k = 0; k < 128; k++) begin : g_bit
      if (k < 104) begin : g_used
        assign lane_mask[k] = fill_mask[4*k + p];
      end else begin : g_unused
        assign lane_mask[k] = 1'b0;
      end
    end

    assign keep_next[p] = lane_mask[kick_bunch[7*p +: 7]];
    assign masked[16*p +: 16] = lane_keep[p] ? lane_kick[16*p +: 16] : 16'd0;
  end

  always_ff @(posedge clk) begin
    lane_keep <= keep_next;
  end

  // POSITION ORDER
  logic [63:0] ordered;

  for (genvar i = 0; i < 4; i++) begin : g_position
    logic [1:0] lane;

    assign lane = 2'(i) - word_rotation;
    assign ordered[16*i +: 16] = masked[16*lane +: 16];
  end

  // CAPTURE SELECT
  logic [1:0]  capture_lane;
  logic        capture_hit;

  assign capture_lane = capture_bunch[1:0];
  assign capture_hit  = lane_bunch[7*capture_lane +: 7] == capture_bunch[8:2];

  // OUTPUT REGISTER
  logic write;

  assign write = word_valid && &lane_valid;

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      out_valid     <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      out_valid     <= write;
      capture_valid <= write && capture_hit;
    end
  end

  always_ff @(posedge clk) begin
    out_turn     <= word_turn;
    out_data     <= ordered;
    capture_data <= {lane_innov[16*capture_lane +: 16], masked[16*capture_lane +: 16]};
  end

endmodule
