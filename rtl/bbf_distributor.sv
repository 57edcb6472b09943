// Turn alignment of the sample stream and dealing of each word to the four lanes.
module bbf_distributor
  import bbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush_n,          // low during a FIFO flush and during core reset
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_turn,
  input  logic [47:0] in_data,

  input  logic        lanes_ready,
  input  logic [1:0]  turn_lane,        // pending rotation from the register
  input  logic        clear_drops,
  input  logic        clear_errors,
  output logic        dealing,
  output logic [15:0] drop_count,
  output logic [15:0] marker_errors,

  output logic [3:0]  smp_valid,
  output logic [27:0] smp_bunch,        // lane p at [7p+6:7p]
  output logic [47:0] smp_data,         // lane p at [12p+11:12p]

  output logic        word_valid,       // side-band, in step with the merge transport register
  output logic        word_turn,
  output logic [1:0]  word_rotation
);

  localparam logic [6:0] LAST_WORD  = 7'(LANE_BUNCHES - 1);
  localparam logic [5:0] QUIET_DONE = 6'd47;    // read 48 cycles after a deal
  localparam int         SIDE_DELAY = LANE_LATENCY + 2;

  // ALIGNMENT STATE
  logic       synced;                   // position counts from a seen marker
  logic [6:0] position;                 // word index of the last valid word
  logic [1:0] rotation;
  logic [5:0] quiet_count;              // cycles since the last dealt word

  logic       expected;
  logic       unexpected_marker;
  logic       missing_marker;
  logic       lane_change;
  logic       start;
  logic       deal;
  logic [1:0] rotation_used;
  logic [6:0] word_current;
  logic [6:0] word_previous;

  assign expected = synced && position == LAST_WORD;

  assign unexpected_marker = in_valid && in_turn && synced && !expected;
  assign missing_marker    = in_valid && !in_turn && expected;
  assign lane_change       = in_valid && in_turn && expected && dealing && turn_lane != rotation;

  assign start = in_valid && in_turn && !dealing && (expected || !synced)
                 && lanes_ready && quiet_count == QUIET_DONE;

  assign deal = start || (in_valid && dealing && !unexpected_marker && !missing_marker && !lane_change);

  // A dealt marker either starts with the pending value or found it unchanged.
  assign rotation_used = in_turn ? turn_lane : rotation;

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      synced   <= 1'b0;
      dealing  <= 1'b0;
      position <= '0;
      rotation <= '0;
    end else if (in_valid) begin
      dealing <= deal;
      if (in_turn) begin
        synced   <= 1'b1;
        position <= '0;
      end else if (expected) begin
        synced <= 1'b0;
      end else begin
        position <= position + 7'd1;
      end
      if (deal && in_turn) begin
        rotation <= turn_lane;
      end
    end
  end

  // The quiet count survives a flush, because dealing may resume only 48 cycles after the last deal,
  // when a refresh tapped by that deal has written its gain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= QUIET_DONE;
    end else if (deal) begin
      quiet_count <= '0;
    end else if (quiet_count != QUIET_DONE) begin
      quiet_count <= quiet_count + 6'd1;
    end
  end

  // COUNTERS
  // The gates stay open while reset is asserted, so that the counters clear from any start state.
  logic drop;
  logic marker_event;
  logic drop_clk;
  logic error_clk;

  assign drop         = in_valid && !deal;
  assign marker_event = unexpected_marker || missing_marker;

  bbf_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (clear_drops || (drop && drop_count != 16'hFFFF) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (clear_drops) begin
      drop_count <= {15'd0, drop};
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  bbf_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (clear_errors || (marker_event && marker_errors != 16'hFFFF) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_errors <= '0;
    end else if (clear_errors) begin
      marker_errors <= {15'd0, marker_event};
    end else begin
      marker_errors <= marker_errors + 16'd1;
    end
  end

  // ROTATION AND LANE BUNCH NUMBERS
  assign word_current  = in_turn ? 7'd0 : position + 7'd1;
  assign word_previous = in_turn ? LAST_WORD : position;

  logic [27:0] deal_bunch_next;
  logic [47:0] deal_data_next;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic [2:0] source;                 // bit 2 set where the lane takes the previous lane bunch

    assign source = 3'(p) + {1'b0, rotation_used};
    assign deal_bunch_next[7*p +: 7]  = source[2] ? word_previous : word_current;
    assign deal_data_next[12*p +: 12] = in_data[12*source[1:0] +: 12];
  end

  // ALIGNMENT REGISTER
  logic        deal_valid;
  logic        deal_turn;
  logic [1:0]  deal_rotation;
  logic [27:0] deal_bunch;
  logic [47:0] deal_data;

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      deal_valid <= 1'b0;
    end else begin
      deal_valid <= deal;
    end
  end

  always_ff @(posedge clk) begin
    deal_turn     <= in_turn;
    deal_rotation <= rotation_used;
    deal_bunch    <= deal_bunch_next;
    deal_data     <= deal_data_next;
  end

  // TRANSPORT TO THE LANES
  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      smp_valid <= '0;
    end else begin
      smp_valid <= {4{deal_valid}};
    end
  end

  always_ff @(posedge clk) begin
    smp_bunch <= deal_bunch;
    smp_data  <= deal_data;
  end

  // SIDE-BAND DELAY LINE
  logic [SIDE_DELAY-1:0]   valid_line;
  logic [SIDE_DELAY-1:0]   turn_line;
  logic [2*SIDE_DELAY-1:0] rotation_line;

  always_ff @(posedge clk or negedge flush_n) begin
    if (!flush_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[SIDE_DELAY-2:0], deal_valid};
    end
  end

  always_ff @(posedge clk) begin
    turn_line     <= {turn_line[SIDE_DELAY-2:0], deal_turn};
    rotation_line <= {rotation_line[2*SIDE_DELAY-3:0], deal_rotation};
  end

  assign word_valid    = valid_line[SIDE_DELAY-1];
  assign word_turn     = turn_line[SIDE_DELAY-1];
  assign word_rotation = rotation_line[2*SIDE_DELAY-1 -: 2];

endmodule
