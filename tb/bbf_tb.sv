module bbf_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import bbf_tb_pkg::*;

  // CONSTANTS
  localparam int TURN_WORDS = 104;
  localparam int BUNCHES = 416;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_ENTRIES = (1 << 17) + 1;
  localparam int MAX_TABLE = 4097;
  localparam int ACCESS_LIMIT = 2000;            // reg_clk cycles
  localparam int STRIDE = bbf_pkg::GAIN_STRIDE;

  localparam realtime SAMPLE_HALF = 4.003;
  localparam realtime SAMPLE_PERIOD = 8.006;
  localparam realtime REG_HALF = 20.0;
  localparam realtime REG_PERIOD = 40.0;
  localparam realtime CORE_PHASE = 0.413;
  localparam realtime SAMPLE_PHASE = 1.271;
  localparam realtime REG_PHASE = 2.937;
  localparam realtime CORE_RESET_MIN = 160.0;
  localparam realtime REG_RESET_MIN = 160.0;
  localparam realtime SAMPLE_RESET_MIN = 33.0;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_FILE = 1;
  localparam int CHECK_EXACT = 2;
  localparam int CHECK_LOOSE = 3;
  localparam int CHECK_COUNT = 4;

  localparam int SOURCE_FILE = 0;
  localparam int SOURCE_GEN = 1;

  localparam int DEAL_IDLE = 0;
  localparam int DEAL_SYNC = 1;
  localparam int DEAL_DEAL = 2;

  // top registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_TURN_LANE = 16'h0002;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_MARKER_ERRORS = 16'h0004;
  localparam logic [15:0] ADDR_CAPTURE_BUNCH = 16'h0005;
  localparam logic [15:0] ADDR_CAPTURE_CTRL = 16'h0006;
  localparam logic [15:0] ADDR_CAPTURE_STATUS = 16'h0007;
  localparam logic [15:0] ADDR_FILL_MASK = 16'h0010;
  localparam logic [15:0] ADDR_CAPTURE0 = 16'h0100;
  localparam logic [15:0] ADDR_CAPTURE1 = 16'h0200;
  localparam logic [31:0] ID_VALUE = 32'h0BBF_0002;

  // lane registers
  localparam logic [11:0] LANE_STATUS = 12'h000;
  localparam logic [11:0] COEF_A = 12'h001;
  localparam logic [11:0] COEF_B = 12'h002;
  localparam logic [11:0] PROCESS_NOISE = 12'h003;
  localparam logic [11:0] GAIN_FREEZE = 12'h004;
  localparam logic [11:0] WIDE_HI = 12'h005;
  localparam logic [11:0] STATE_BASE = 12'h100;
  localparam logic [11:0] GAIN_BASE = 12'h200;
  localparam logic [11:0] COV_BASE = 12'h400;
  localparam logic [11:0] KPARAM_BASE = 12'h600;
  localparam logic [15:0] COV_START = 16'h1000;

  // PORTS
  logic        core_clk;
  logic        core_rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic        sample_clk;
  logic        sample_rst_n;
  logic        sample_valid;
  logic        sample_turn;
  logic [47:0] sample_data;
  logic        kick_valid;
  logic        kick_turn;
  logic [63:0] kick_data;

  bbf_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_rst_n),
    .sample_valid (sample_valid),
    .sample_turn  (sample_turn),
    .sample_data  (sample_data),
    .kick_valid   (kick_valid),
    .kick_turn    (kick_turn),
    .kick_data    (kick_data)
  );

  // BENCH STATE
  string   test_name;
  int      error_count;
  bit      checks_on;
  realtime core_half;
  realtime core_period;
  longint  core_cycles;
  longint  sample_edges;
  logic [31:0] prng;

  realtime core_assert_time;
  realtime core_release_time;

  // configuration shadow
  logic [31:0] gain_shadow [4][256];
  logic [47:0] kparam_shadow [4][256];
  logic [15:0] wide_hi_shadow [4];
  logic [15:0] coef_a_shadow [4];
  logic [15:0] coef_b_shadow [4];
  logic [31:0] mask_shadow [13];
  logic [1:0]  turn_lane_shadow;
  logic [8:0]  capture_bunch_shadow;
  logic        capture_on_shadow;
  logic        capture_single_shadow;
  logic [31:0] capture_expect [$];
  int          capture_index_shadow;
  logic        capture_active_shadow;
  logic [15:0] capture_completed_shadow;
  logic [31:0] capture_buffer_shadow [2][256];
  bit          capture_written [2][256];
  bit          capture_hold;                 // entries go to capture_held, for a timed write
  logic [31:0] capture_held [$];
  bit          stateless_warned;

  // sample stream and word log
  bit          stream_on;
  bit          stream_finished;
  int          stream_mode;
  int          words_sent;
  int          gen_last_marker;
  logic        marker_force [int];
  longint      word_edge [MAX_WORDS];
  realtime     word_time [MAX_WORDS];
  logic        word_turn [MAX_WORDS];
  logic [47:0] word_data [MAX_WORDS];
  logic [63:0] word_expect [MAX_WORDS];
  logic        word_alt_valid [MAX_WORDS];   // set on a word that may carry new gains
  logic [63:0] word_alt [MAX_WORDS];
  logic        word_alt_hit [MAX_WORDS];

  // distributor model
  int      dm_state;
  int      dm_w;
  int      dm_lcur;
  realtime dm_last_dealt_time;
  int      dm_drops;
  int      dm_errors;
  int      dm_turns_dealt;
  int      deal_queue [$];

  // kick checking
  int      check_mode;
  int      file_kick_index;
  int      last_matched;
  int      loose_next;
  int      matched_count;
  int      matched_nonzero;
  longint  latency_min;
  longint  latency_max;
  int      latency_samples;
  longint  window_lo;
  longint  window_hi;
  bit      latency_trusted;
  int      resume_word [$];
  int      turn_words_seen;
  int      markers_sent;
  int      markers_seen;
  int      min_turn_kicks;
  int      full_turns;

  // register port
  bit          port_busy;
  bit          reg_abort;
  realtime     access_start;
  realtime     access_ack_time;
  realtime     access_time;
  int          event_word [$];
  logic [15:0] event_addr [$];
  logic [31:0] event_data [$];
  bit          events_done;

  // collision sweep
  int          collide_word;
  int          collide_n;
  logic [3:0]  collide_lanes;
  logic [15:0] collide_value;
  logic [11:0] collide_samples [4];

  // write against read
  int          gap_word;
  int          idle_left;
  int          cross_word;
  logic [47:0] cross_data;
  bit          probe_word [int];
  logic [63:0] probe_kick [int];

  // model cases
  logic [48:0] case_samples [MAX_ENTRIES];
  logic [64:0] case_kicks [MAX_ENTRIES];
  logic [47:0] case_setup [MAX_TABLE];
  logic [63:0] case_events [MAX_TABLE];
  logic [47:0] case_final [MAX_TABLE];
  int          case_word_count;
  int          case_first;                     // word index of the first sample of the case
  int          case_kick_count;

  // REPORTING
  function automatic void end_run();
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 12) begin
      end_run();
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // CLOCKS
  initial begin
    real period_ns;
    core_clk = 1'b0;
    sample_clk = 1'b0;
    reg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.272;
    end
    core_half = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    core_period = 2.0 * core_half;
    fork
      begin
        #(CORE_PHASE);
        forever begin
          core_clk = 1'b1;
          #(core_half);
          core_clk = 1'b0;
          #(core_half);
        end
      end
      begin
        #(SAMPLE_PHASE);
        forever begin
          sample_clk = 1'b1;
          #(SAMPLE_HALF);
          sample_clk = 1'b0;
          #(SAMPLE_HALF);
        end
      end
      begin
        #(REG_PHASE);
        forever begin
          reg_clk = 1'b1;
          #(REG_HALF);
          reg_clk = 1'b0;
          #(REG_HALF);
        end
      end
    join_none
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  always @(posedge sample_clk) begin
    sample_edges <= sample_edges + 1;
  end

  // TIMING HELPERS
  task automatic wait_until(input realtime when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  function automatic realtime edge_distance(input realtime when, input realtime phase, input realtime half);
    real position;
    real fraction;
    position = (when - phase) / half;
    fraction = position - $floor(position);
    return (fraction < 0.5 ? fraction : 1.0 - fraction) * half;
  endfunction

  // Asynchronous events are moved off every clock edge, so that no simulator has to order them
  // against a clock in the same time step.
  function automatic realtime clear_of_edges(input realtime when);
    for (int step = 0; step < 200; step++) begin
      if (edge_distance(when, CORE_PHASE, core_half) >= 0.15 &&
          edge_distance(when, SAMPLE_PHASE, SAMPLE_HALF) >= 0.15 &&
          edge_distance(when, REG_PHASE, REG_HALF) >= 0.15) begin
        return when;
      end
      when += 0.05;
    end
    return when;
  endfunction

  function automatic logic [31:0] random_word();
    prng = xorshift32(prng);
    return prng;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = random_word();
    return int'(value % limit);
  endfunction

  // ADDRESSES AND STATELESS CONFIGURATION
  function automatic logic [15:0] lane_addr(input int lane, input logic [11:0] offset);
    logic [3:0] window;
    window = 4'(lane + 1);
    return {window, offset};
  endfunction

  function automatic logic [15:0] broadcast_addr(input logic [11:0] offset);
    return {4'h8, offset};
  endfunction

  function automatic logic [15:0] k1_value(input int n);
    int value;
    value = (n % 5 == 2) ? -(4096 + n * 157) : 8192 + n * 157;
    return 16'(value);
  endfunction

  function automatic logic [15:0] g_value(input int lane, input int n);
    return 16'(2048 + ((lane * 104 + n) * 71) % 24576);
  endfunction

  function automatic logic [15:0] phi_value(input int lane, input int n);
    return ((lane * 104 + n) % 3 == 1) ? 16'h8000 : 16'h0000;
  endfunction

  function automatic logic [31:0] mask_word(input int word);
    logic [31:0] value;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      value[bit_index] = ((32 * word + bit_index) % 13) != 6;
    end
    return value;
  endfunction

  // SHADOW
  function automatic void lane_shadow_write(input int lane, input logic [11:0] offset, input logic [31:0] data);
    if (offset == COEF_A) begin
      coef_a_shadow[lane] = data[15:0];
    end else if (offset == COEF_B) begin
      coef_b_shadow[lane] = data[15:0];
    end else if (offset == WIDE_HI) begin
      wide_hi_shadow[lane] = data[15:0];
    end else if (offset[11:8] == 4'h2) begin
      gain_shadow[lane][offset[7:0]] = data;
    end else if ((offset[11:8] == 4'h6 || offset[11:8] == 4'h7) && !offset[0]) begin
      kparam_shadow[lane][offset[8:1]] = {wide_hi_shadow[lane], data};
    end
  endfunction

  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
    if (address == ADDR_TURN_LANE) begin
      turn_lane_shadow = data[1:0];
    end else if (address == ADDR_DROP_COUNT) begin
      dm_drops = 0;
    end else if (address == ADDR_MARKER_ERRORS) begin
      dm_errors = 0;
    end else if (address == ADDR_CAPTURE_BUNCH) begin
      capture_bunch_shadow = data[8:0];
    end else if (address == ADDR_CAPTURE_CTRL) begin
      if (data[0] && !capture_on_shadow) begin
        capture_expect.delete();
        capture_index_shadow = 0;
      end
      capture_on_shadow = data[0];
      capture_single_shadow = data[1];
    end else if (address >= ADDR_FILL_MASK && address <= ADDR_FILL_MASK + 16'd12) begin
      mask_shadow[4'(address - ADDR_FILL_MASK)] = data;
    end else if (address[15:12] >= 4'h1 && address[15:12] <= 4'h4) begin
      lane_shadow_write(int'(address[15:12]) - 1, address[11:0], data);
    end else if (address[15:12] == 4'h8) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_shadow_write(lane, address[11:0], data);
      end
    end
  endfunction

  function automatic void model_reset();
    dm_state = DEAL_IDLE;
    dm_w = 0;
  endfunction

  function automatic void core_reset_shadow();
    for (int lane = 0; lane < 4; lane++) begin
      for (int n = 0; n < 256; n++) begin
        gain_shadow[lane][n] = '0;
        kparam_shadow[lane][n] = '0;
      end
      wide_hi_shadow[lane] = '0;
      coef_a_shadow[lane] = '0;
      coef_b_shadow[lane] = '0;
    end
    for (int word = 0; word < 13; word++) begin
      mask_shadow[word] = '0;
    end
    turn_lane_shadow = '0;
    capture_bunch_shadow = '0;
    capture_on_shadow = 1'b0;
    capture_single_shadow = 1'b0;
    capture_expect.delete();
    capture_index_shadow = 0;
    capture_active_shadow = 1'b0;
    capture_completed_shadow = '0;
    capture_hold = 1'b0;
    capture_held.delete();
    model_reset();
    dm_lcur = 0;
    dm_last_dealt_time = -1.0e9;
    dm_drops = 0;
    dm_errors = 0;
    dm_turns_dealt = 0;
  endfunction

  // CAPTURE SHADOW
  // The buffers keep their expected entries through every reset, as the SRAMs do.
  function automatic void capture_write(input logic [31:0] entry);
    capture_buffer_shadow[capture_active_shadow][capture_index_shadow] = entry;
    capture_written[capture_active_shadow][capture_index_shadow] = 1'b1;
    if (capture_index_shadow == 255) begin
      capture_index_shadow = 0;
      capture_active_shadow = !capture_active_shadow;
      capture_completed_shadow++;
      if (capture_single_shadow) begin
        capture_on_shadow = 1'b0;
      end
    end else begin
      capture_index_shadow++;
    end
  endfunction

  function automatic void capture_record(input logic [31:0] entry);
    capture_expect.push_back(entry);
    if (capture_hold) begin
      capture_held.push_back(entry);
    end else begin
      capture_write(entry);
    end
  endfunction

  // EXPECTED KICKS
  function automatic logic [63:0] expected_kicks(input int w, input int rotation, input logic [47:0] data,
                                                 input bit record);
    logic [63:0] result;
    for (int i = 0; i < 4; i++) begin
      int          bunch;
      int          lane;
      int          n;
      logic [11:0] sample;
      logic [15:0] kick;
      bunch = ((4 * w + i - rotation) % BUNCHES + BUNCHES) % BUNCHES;
      lane = bunch % 4;
      n = bunch / 4;
      sample = data[12 * i +: 12];
      kick = '0;
      if (mask_shadow[bunch / 32][bunch % 32]) begin
        if (!stateless_warned && (gain_shadow[lane][n][31:16] != 0 || coef_a_shadow[lane] != 0 ||
            coef_b_shadow[lane] != 0 || kparam_shadow[lane][n][30:24] != 0)) begin
          stateless_warned = 1'b1;
          fail($sformatf("bench configuration is not stateless at bunch %0d", bunch));
        end
        kick = stateless_kick(sample, gain_shadow[lane][n][15:0], kparam_shadow[lane][n][15:0],
                              kparam_shadow[lane][n][31:16]);
      end
      result[16 * i +: 16] = kick;
      if (record && capture_on_shadow && bunch == int'(capture_bunch_shadow)) begin
        capture_record({innovation(sample), kick});
      end
    end
    return result;
  endfunction

  // DISTRIBUTOR MODEL
  // The bench follows the turn alignment rules word by word, so that it knows which words are
  // dealt, with which word count and rotation, and what the two counters must read.
  function automatic void model_word(input int index, input logic marker, input logic [47:0] data,
                                     input int stream_w);
    bit      deal;
    int      next_w;
    bit      expected;
    realtime quiet;
    deal = 1'b0;
    next_w = (dm_w + 1) % TURN_WORDS;
    expected = (next_w == 0);
    case (dm_state)
      DEAL_IDLE: begin
        if (marker) begin
          quiet = word_time[index] - dm_last_dealt_time;
          if (quiet > 46.5 * core_period && quiet < 49.5 * core_period) begin
            if (stream_mode == SOURCE_GEN) begin
              fail($sformatf("bench stimulus: marker at word %0d is too close to the 48-cycle limit", index));
            end
            latency_trusted = 1'b0;
          end
          dm_lcur = int'(turn_lane_shadow);
          dm_w = 0;
          if (quiet >= 48.0 * core_period) begin
            dm_state = DEAL_DEAL;
            deal = 1'b1;
          end else begin
            dm_state = DEAL_SYNC;
          end
        end
      end
      DEAL_SYNC: begin
        if (expected && marker) begin
          dm_lcur = int'(turn_lane_shadow);
          dm_state = DEAL_DEAL;
          dm_w = 0;
          deal = 1'b1;
        end else if (expected) begin
          dm_errors++;
          dm_state = DEAL_IDLE;
        end else if (marker) begin
          dm_errors++;
          dm_w = 0;
        end else begin
          dm_w = next_w;
        end
      end
      default: begin
        if (expected && marker) begin
          dm_w = 0;
          if (turn_lane_shadow == 2'(dm_lcur)) begin
            deal = 1'b1;
          end else begin
            dm_lcur = int'(turn_lane_shadow);
            dm_state = DEAL_SYNC;
          end
        end else if (expected) begin
          dm_errors++;
          dm_state = DEAL_IDLE;
        end else if (marker) begin
          dm_errors++;
          dm_state = DEAL_SYNC;
          dm_w = 0;
        end else begin
          dm_w = next_w;
          deal = 1'b1;
        end
      end
    endcase
    if (dm_errors > 65535) begin
      dm_errors = 65535;
    end
    if (deal) begin
      dm_last_dealt_time = word_time[index];
      if (dm_w == 0) begin
        dm_turns_dealt++;
      end
    end else if (dm_drops < 65535) begin
      dm_drops++;
    end
    if (deal && (check_mode == CHECK_EXACT || (check_mode == CHECK_FILE && latency_trusted))) begin
      deal_queue.push_back(index);
    end
    if (stream_mode == SOURCE_GEN) begin
      if (check_mode == CHECK_LOOSE) begin
        word_expect[index] = expected_kicks(stream_w % TURN_WORDS, int'(turn_lane_shadow), data, 1'b0);
      end else if (check_mode == CHECK_EXACT && deal && probe_word.exists(index)) begin
        word_expect[index] = '0;
      end else if (check_mode == CHECK_EXACT && deal) begin
        word_expect[index] = expected_kicks(dm_w, dm_lcur, data, 1'b1);
        if (index == collide_word) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (collide_lanes[lane]) begin
              gain_shadow[lane][collide_n] = {16'h0000, collide_value};
            end
          end
          word_alt[index] = expected_kicks(dm_w, dm_lcur, data, 1'b0);
          word_alt_valid[index] = 1'b1;
          for (int i = 0; i < 4; i++) begin
            if (collide_lanes[(i - dm_lcur + 4) % 4] &&
                word_alt[index][16 * i +: 16] == word_expect[index][16 * i +: 16]) begin
              fail("bench stimulus: both gains give the same kick");
            end
          end
        end
      end
    end
  endfunction

  // SAMPLE DRIVER
  function automatic logic generated_marker(input int index);
    if (marker_force.exists(index)) begin
      return marker_force[index];
    end
    return (index - gen_last_marker) == TURN_WORDS;
  endfunction

  function automatic void drive_word();
    int          index;
    logic        marker;
    logic [47:0] data;
    logic [31:0] low;
    logic [31:0] high;
    index = words_sent;
    if (index >= MAX_WORDS) begin
      fail("word log is full");
      stream_on = 1'b0;
      sample_valid = 1'b0;
      return;
    end
    if (stream_mode == SOURCE_FILE) begin
      if (index - case_first >= case_word_count) begin
        stream_finished = 1'b1;
        stream_on = 1'b0;
        sample_valid = 1'b0;
        return;
      end
      {marker, data} = case_samples[index - case_first + 1];
    end else begin
      marker = generated_marker(index);
      low = random_word();
      high = random_word();
      data = {high[15:0], low};
    end
    if (marker) begin
      gen_last_marker = index;
      markers_sent++;
    end
    if (index == collide_word) begin
      for (int i = 0; i < 4; i++) begin
        if (collide_lanes[(i - dm_lcur + 4) % 4]) begin
          data[12 * i +: 12] = collide_samples[i];
        end
      end
    end
    if (index == cross_word) begin
      data = cross_data;
    end
    sample_valid = 1'b1;
    sample_turn = marker;
    sample_data = data;
    word_edge[index] = sample_edges + 1;
    word_time[index] = $realtime + SAMPLE_HALF;
    word_turn[index] = marker;
    word_data[index] = data;
    word_expect[index] = '0;
    word_alt_valid[index] = 1'b0;
    word_alt[index] = '0;
    word_alt_hit[index] = 1'b0;
    model_word(index, marker, data, index - gen_last_marker);
    words_sent = index + 1;
  endfunction

  localparam int GAP_CYCLES = 10;

  always @(negedge sample_clk) begin
    if (stream_on && idle_left > 0) begin
      idle_left--;
      sample_valid = 1'b0;
    end else if (stream_on) begin
      drive_word();
      if (words_sent == gap_word || words_sent == gap_word + 1) begin
        idle_left = GAP_CYCLES;
      end
    end else begin
      sample_valid = 1'b0;
    end
  end

  // KICK MONITOR
  function automatic bit kick_matches(input int index, input logic turn, input logic [63:0] data,
                                      output bit alternative);
    alternative = 1'b0;
    if (turn !== word_turn[index]) begin
      return 1'b0;
    end
    if (data === word_expect[index]) begin
      return 1'b1;
    end
    if (word_alt_valid[index] && data === word_alt[index]) begin
      alternative = 1'b1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void note_match(input int index, input bit alternative);
    longint latency;
    latency = sample_edges - word_edge[index];
    if (index <= last_matched) begin
      fail($sformatf("kick word for sample word %0d arrived after word %0d", index, last_matched));
    end else if (index != last_matched + 1) begin
      if (!word_turn[index]) begin
        fail($sformatf("dealing resumed at word %0d, which carries no turn marker", index));
      end
      resume_word.push_back(index);
    end
    if (latency_trusted) begin
      if (latency_samples == 0 || latency < latency_min) begin
        latency_min = latency;
      end
      if (latency_samples == 0 || latency > latency_max) begin
        latency_max = latency;
      end
      latency_samples++;
    end
    last_matched = index;
    word_alt_hit[index] = alternative;
    matched_count++;
    if (word_expect[index] != 0) begin
      matched_nonzero++;
    end
  endfunction

  function automatic string word_text(input int index);
    string text;
    text = $sformatf("word %0d (turn %0b, sent %0.3f ns, data %012h): expected %016h",
                     index, word_turn[index], word_time[index], word_data[index], word_expect[index]);
    if (word_alt_valid[index]) begin
      text = {text, $sformatf(" or, with the new gains, %016h", word_alt[index])};
    end
    return text;
  endfunction

  function automatic void monitor_kick();
    int     index;
    bit     alternative;
    longint latency;
    if ($isunknown(kick_valid)) begin
      fail("kick_valid is unknown");
      return;
    end
    if (kick_valid !== 1'b1) begin
      return;
    end
    if (core_rst_n !== 1'b1 || sample_rst_n !== 1'b1) begin
      fail("kick_valid is high while a reset is asserted");
    end
    if ($isunknown(kick_turn) || $isunknown(kick_data)) begin
      fail("kick word is unknown");
    end
    if (kick_turn) begin
      markers_seen++;
      if (turn_words_seen > 0) begin
        full_turns++;
        if (4 * turn_words_seen < min_turn_kicks) begin
          min_turn_kicks = 4 * turn_words_seen;
        end
      end
      turn_words_seen = 1;
    end else if (turn_words_seen > 0) begin
      turn_words_seen++;
    end
    case (check_mode)
      CHECK_FILE: begin
        file_kick_index++;
        if (file_kick_index > case_kick_count) begin
          fail($sformatf("kick word %0d (%0b %016h) is beyond the %0d expected", file_kick_index,
                         kick_turn, kick_data, case_kick_count));
        end else if ({kick_turn, kick_data} !== case_kicks[file_kick_index]) begin
          fail($sformatf("kick word %0d: expected %0b %016h, got %0b %016h", file_kick_index,
                         case_kicks[file_kick_index][64], case_kicks[file_kick_index][63:0],
                         kick_turn, kick_data));
        end
        if (latency_trusted && deal_queue.size() > 0) begin
          index = deal_queue.pop_front();
          if (word_turn[index] !== kick_turn) begin
            latency_trusted = 1'b0;
          end
          note_match(index, 1'b0);
        end
      end
      CHECK_EXACT: begin
        if (deal_queue.size() == 0) begin
          fail($sformatf("kick word %0b %016h with no dealt sample word outstanding", kick_turn, kick_data));
        end else begin
          index = deal_queue.pop_front();
          alternative = 1'b0;
          if (probe_word.exists(index)) begin
            if (kick_turn !== word_turn[index]) begin
              fail($sformatf("probe word %0d came out with turn marker %0b", index, kick_turn));
            end
            probe_kick[index] = kick_data;
          end else if (!kick_matches(index, kick_turn, kick_data, alternative)) begin
            fail($sformatf("%s, got %0b %016h", word_text(index), kick_turn, kick_data));
          end
          note_match(index, alternative);
        end
      end
      CHECK_LOOSE: begin
        index = -1;
        for (int candidate = loose_next; candidate < words_sent; candidate++) begin
          latency = sample_edges - word_edge[candidate];
          if (latency > window_hi) begin
            continue;
          end
          if (latency < window_lo) begin
            break;
          end
          if (kick_matches(candidate, kick_turn, kick_data, alternative)) begin
            index = candidate;
            break;
          end
        end
        if (index < 0) begin
          fail($sformatf("kick word %0b %016h matches no sample word sent %0d to %0d sample cycles before",
                         kick_turn, kick_data, window_lo, window_hi));
        end else begin
          note_match(index, alternative);
          loose_next = index + 1;
        end
      end
      CHECK_COUNT: begin
      end
      default: begin
        fail($sformatf("kick word %0b %016h while none is expected", kick_turn, kick_data));
      end
    endcase
  endfunction

  always @(negedge sample_clk) begin
    if (checks_on) begin
      monitor_kick();
    end
  end

  // PORT CHECKS
  always @(posedge reg_ack) begin
    if (checks_on) begin
      if (core_rst_n !== 1'b1) begin
        fail("reg_ack rose while core_rst_n is asserted");
      end
      if (reg_rst_n !== 1'b1) begin
        fail("reg_ack rose while reg_rst_n is asserted");
      end
      if (reg_req !== 1'b1) begin
        fail("reg_ack rose with no request");
      end
    end
  end

  // reg_rdata holds the data of the last access through every reset, so after the first
  // acknowledge it may change only at the edge where reg_ack rises. A register reset can clear
  // that acknowledge again before the falling edge, so the rise is caught as an event.
  logic [31:0] rdata_before;
  bit          ack_rose;
  bit          rdata_held;

  always @(posedge reg_ack) begin
    ack_rose = 1'b1;
  end

  always @(negedge reg_clk) begin
    if (checks_on) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end else if (reg_ack && (core_rst_n !== 1'b1 || reg_rst_n !== 1'b1)) begin
        fail("reg_ack is high while a reset is asserted");
      end
      if (rdata_held && reg_rdata !== rdata_before && !ack_rose) begin
        fail($sformatf("reg_rdata changed from %08h to %08h without a rising reg_ack", rdata_before, reg_rdata));
      end
      rdata_held = rdata_held || ack_rose;
      rdata_before = reg_rdata;
    end
    ack_rose = 1'b0;
  end

  // REGISTER MASTER
  // One process performs every access, so that the handshake code exists once. Clients queue on
  // port_busy and hand over their request through the master_* variables. This process, the armed
  // reset and the runs start half a nanosecond late, after the main process has set every variable,
  // because a gate-level run starts them at random.
  bit          master_request;
  logic        master_write;
  logic [15:0] master_address;
  logic [31:0] master_data;
  realtime     master_launch;
  bit          master_check;
  logic [31:0] master_expected;
  string       master_label;
  bit          master_shadow;
  logic [31:0] master_result;
  logic        master_aborted;
  realtime     master_capture;
  realtime     master_free_time;

  // The master belongs to the register clock domain, so a register reset drops its request and
  // abandons the access.
  always @(negedge reg_rst_n) begin
    if (master_request) begin
      reg_req = 1'b0;
      reg_abort = 1'b1;
    end
  end

  initial begin : register_master
    int cycles;
    #(0.5);
    forever begin
      wait (master_request);
      reg_abort = 1'b0;
      master_aborted = 1'b0;
      master_result = '0;
      if (master_launch > 0.0) begin
        wait_until(master_launch - REG_HALF / 2.0);
        @(negedge reg_clk);
        if ($realtime - master_launch > 0.001 || master_launch - $realtime > 0.001) begin
          fail($sformatf("bench stimulus: timed request at %0.3f ns is not on a falling reg_clk edge", master_launch));
        end
      end else begin
        // A request may rise at the same falling edge that saw the previous acknowledge fall.
        if ($realtime != master_free_time) begin
          @(negedge reg_clk);
        end
        while (reg_rst_n !== 1'b1) begin
          @(negedge reg_clk);
        end
      end
      if (reg_ack !== 1'b0) begin
        fail("reg_ack is high before a request");
      end
      reg_we = master_write;
      reg_addr = master_address;
      reg_wdata = master_data;
      reg_req = 1'b1;
      access_start = $realtime;
      if (master_launch > 0.0) begin
        @(posedge reg_clk);
        master_capture = $realtime;
      end
      cycles = 0;
      forever begin
        @(negedge reg_clk);
        if (reg_abort || reg_ack === 1'b1) begin
          break;
        end
        cycles++;
        if (cycles > ACCESS_LIMIT) begin
          fail($sformatf("no reg_ack for the access to %04h", master_address));
          break;
        end
      end
      if (reg_abort) begin
        master_aborted = 1'b1;
        wait (reg_rst_n === 1'b1);
      end else begin
        access_ack_time = $realtime;
        access_time = $realtime - access_start;
        master_result = reg_rdata;
        reg_req = 1'b0;
        cycles = 0;
        forever begin
          @(negedge reg_clk);
          if (reg_abort) begin
            wait (reg_rst_n === 1'b1);
            break;
          end
          if (reg_ack === 1'b0) begin
            break;
          end
          cycles++;
          if (cycles > ACCESS_LIMIT) begin
            fail("reg_ack stays high after the request fell");
            break;
          end
        end
        if (master_write && master_shadow) begin
          shadow_write(master_address, master_data);
        end else if (master_check && master_result !== master_expected) begin
          fail($sformatf("%s: read %04h gave %08h, expected %08h", master_label, master_address,
                         master_result, master_expected));
        end
      end
      reg_req = 1'b0;
      master_free_time = master_aborted ? -1.0 : $realtime;
      reg_abort = 1'b0;
      master_request = 1'b0;
    end
  end

  task automatic port_call(input logic write, input logic [15:0] address, input logic [31:0] data,
                           input realtime launch, input bit check, input logic [31:0] expected,
                           input string label, input bit shadow);
    while (port_busy) begin
      @(negedge port_busy);
    end
    port_busy = 1'b1;
    master_write = write;
    master_address = address;
    master_data = data;
    master_launch = launch;
    master_check = check;
    master_expected = expected;
    master_label = label;
    master_shadow = shadow;
    master_request = 1'b1;
    wait (!master_request);
    port_busy = 1'b0;
  endtask

  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result, output logic aborted);
    port_call(write, address, data, 0.0, 1'b0, '0, "", 1'b0);
    result = master_result;
    aborted = master_aborted;
  endtask

  // A write whose request rises at a chosen falling reg_clk edge rather than the next one. It
  // returns the rising edge that samples the request.
  task automatic reg_write_launched(input realtime launch, input logic [15:0] address,
                                    input logic [31:0] data, output realtime capture);
    if (port_busy) begin
      fail("register port busy at a timed launch");
    end
    port_call(1'b1, address, data, launch, 1'b0, '0, "", 1'b0);
    capture = master_capture;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    port_call(1'b1, address, data, 0.0, 1'b0, '0, "", 1'b1);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    port_call(1'b0, address, '0, 0.0, 1'b0, '0, "", 1'b0);
    data = master_result;
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string label);
    port_call(1'b0, address, '0, 0.0, 1'b1, expected, label, 1'b0);
  endtask

  // Long register sequences are queued and then run from one place, which keeps the compiled
  // bench small.
  logic        op_write [$];
  logic [15:0] op_address [$];
  logic [31:0] op_data [$];
  string       op_label [$];

  function automatic void queue_write(input logic [15:0] address, input logic [31:0] data);
    op_write.push_back(1'b1);
    op_address.push_back(address);
    op_data.push_back(data);
    op_label.push_back("");
  endfunction

  function automatic void queue_expect(input logic [15:0] address, input logic [31:0] expected,
                                       input string label);
    op_write.push_back(1'b0);
    op_address.push_back(address);
    op_data.push_back(expected);
    op_label.push_back(label);
  endfunction

  task automatic run_ops();
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    string       label;
    while (op_write.size() > 0) begin
      write = op_write.pop_front();
      address = op_address.pop_front();
      data = op_data.pop_front();
      label = op_label.pop_front();
      port_call(write, address, write ? data : 32'h0, 0.0, !write, data, label, write);
    end
  endtask

  task automatic play_events();
    int          word;
    logic [15:0] address;
    logic [31:0] data;
    events_done = 1'b0;
    while (event_word.size() > 0) begin
      word = event_word.pop_front();
      address = event_addr.pop_front();
      data = event_data.pop_front();
      wait (words_sent > word || stream_finished);
      if (words_sent <= word) begin
        fail($sformatf("stream ended before the event at word %0d", word));
      end
      reg_write(address, data);
      if (words_sent - 1 - word > 90) begin
        fail($sformatf("event at word %0d (%04h = %08h) was acknowledged %0d words later", word,
                       address, data, words_sent - 1 - word));
      end
    end
    events_done = 1'b1;
  endtask

  // RESETS
  task automatic pulse_core_reset(input realtime length);
    wait_until(clear_of_edges($realtime));
    core_rst_n = 1'b0;
    core_assert_time = $realtime;
    core_reset_shadow();
    wait_until(clear_of_edges($realtime + length));
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic pulse_sample_reset(input realtime length);
    wait_until(clear_of_edges($realtime));
    sample_rst_n = 1'b0;
    model_reset();
    wait_until(clear_of_edges($realtime + length));
    sample_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input realtime length);
    wait_until(clear_of_edges($realtime));
    reg_rst_n = 1'b0;
    wait_until(clear_of_edges($realtime + length));
    reg_rst_n = 1'b1;
  endtask

  // A reset armed here is asserted a set time after the next rise of reg_req, so that it can land
  // in any cycle of an access that the caller then issues.
  int      armed_kind;
  realtime armed_delay;
  realtime armed_length;
  bit      armed_done;

  initial begin : armed_reset
    #(0.5);
    forever begin
      wait (armed_kind != 0);
      wait (reg_req === 1'b1);
      wait_until($realtime + armed_delay);
      if (armed_kind == 1) begin
        pulse_core_reset(armed_length);
      end else begin
        pulse_reg_reset(armed_length);
      end
      armed_kind = 0;
      armed_done = 1'b1;
    end
  end

  task automatic arm_reset(input int kind, input realtime delay, input realtime length);
    armed_delay = delay;
    armed_length = length;
    armed_done = 1'b0;
    armed_kind = kind;
  endtask

  // Core, sample and register resets of their minimum lengths, each asserted at its own delay from
  // now, applied in time order from one process.
  task automatic overlapping_resets(input realtime core_delay, input realtime sample_delay,
                                    input realtime reg_delay);
    realtime start;
    realtime times [6];
    bit      done [6];
    start = $realtime;
    times[0] = clear_of_edges(start + core_delay);
    times[1] = clear_of_edges(times[0] + CORE_RESET_MIN);
    times[2] = clear_of_edges(start + sample_delay);
    times[3] = clear_of_edges(times[2] + SAMPLE_RESET_MIN);
    times[4] = clear_of_edges(start + reg_delay);
    times[5] = clear_of_edges(times[4] + REG_RESET_MIN);
    done = '{default: 1'b0};
    for (int step = 0; step < 6; step++) begin
      int next;
      next = -1;
      for (int event_index = 0; event_index < 6; event_index++) begin
        if (!done[event_index] && (next < 0 || times[event_index] < times[next])) begin
          next = event_index;
        end
      end
      wait_until(times[next]);
      done[next] = 1'b1;
      case (next)
        0: begin
          core_rst_n = 1'b0;
          core_assert_time = $realtime;
          core_reset_shadow();
        end
        1: begin
          core_rst_n = 1'b1;
          core_release_time = $realtime;
        end
        2: begin
          sample_rst_n = 1'b0;
          model_reset();
        end
        3: sample_rst_n = 1'b1;
        4: reg_rst_n = 1'b0;
        default: reg_rst_n = 1'b1;
      endcase
    end
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_shadow();
    wait_until(clear_of_edges($realtime + 300.0));
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  // Returns the acknowledge times of the last poll that saw the lanes busy and of the first that
  // saw them ready, which bound the moment the sweep ended.
  task automatic wait_ready(output realtime busy_seen, output realtime ready_seen);
    logic [31:0] status;
    int          polls;
    polls = 0;
    busy_seen = $realtime;
    forever begin
      reg_read(ADDR_STATUS, status);
      polls++;
      if (status[0] === 1'b1) begin
        break;
      end
      busy_seen = access_ack_time;
      if (polls > 200) begin
        fail("lanes never became ready");
        break;
      end
    end
    ready_seen = access_ack_time;
  endtask

  task automatic wait_ready_quietly();
    realtime busy_seen;
    realtime ready_seen;
    wait_ready(busy_seen, ready_seen);
  endtask

  // STREAM CONTROL
  task automatic drain();
    stream_on = 1'b0;
    repeat (60) begin
      @(posedge sample_clk);
    end
  endtask

  task automatic start_check(input int mode);
    check_mode = mode;
    deal_queue.delete();
    if (mode == CHECK_LOOSE) begin
      if (latency_samples == 0) begin
        fail("kick latency was not measured before the checks that need it");
      end
      window_lo = latency_min - 1;
      window_hi = latency_max + 1;
      loose_next = last_matched + 1;
    end
  endtask

  task automatic start_generated(input int mode, input int lead_words);
    stream_mode = SOURCE_GEN;
    stream_finished = 1'b0;
    start_check(mode);
    gen_last_marker = words_sent + lead_words - TURN_WORDS;
  endtask

  task automatic stream_until(input int word);
    stream_on = 1'b1;
    wait (words_sent >= word);
    stream_on = 1'b0;
  endtask

  task automatic wait_words(input int word);
    wait (words_sent >= word);
  endtask

  task automatic check_dealt_all(input string label);
    if (deal_queue.size() != 0) begin
      fail($sformatf("%s: %0d dealt words produced no kick word, first %s", label, deal_queue.size(),
                     word_text(deal_queue[0])));
    end
  endtask

  // Called after a core reset, which clears the memory windows. Bunches n < low and
  // n >= 104 - high get a gain and kick parameters, the others keep zero and kick 0.
  task automatic configure_stateless(input bit per_lane, input int low, input int high);
    queue_write(broadcast_addr(COEF_A), 32'h0);
    queue_write(broadcast_addr(COEF_B), 32'h0);
    queue_write(broadcast_addr(WIDE_HI), 32'h0);
    queue_write(broadcast_addr(GAIN_FREEZE), 32'h1);
    for (int word = 0; word < 13; word++) begin
      queue_write(ADDR_FILL_MASK + 16'(word), mask_word(word));
    end
    for (int n = 0; n < TURN_WORDS; n++) begin
      if (n < low || n >= TURN_WORDS - high) begin
        queue_write(broadcast_addr(GAIN_BASE + 12'(n)), {16'h0000, k1_value(n)});
        if (per_lane) begin
          for (int lane = 0; lane < 4; lane++) begin
            queue_write(lane_addr(lane, KPARAM_BASE + 12'(2 * n)), {phi_value(lane, n), g_value(lane, n)});
          end
        end else begin
          queue_write(broadcast_addr(KPARAM_BASE + 12'(2 * n)), {phi_value(0, n), g_value(0, n)});
        end
      end
    end
    run_ops();
  endtask

  // Two turns of plain streaming measure the kick latency before any reset trial needs it.
  task automatic measured_start();
    start_generated(CHECK_EXACT, 0);
    stream_until(words_sent + 2 * TURN_WORDS + 10);
    drain();
    check_dealt_all("start-up");
    if (latency_samples == 0) begin
      fail("no kick word came out during start-up");
    end
  endtask

  // The first word dealt after mark must be a marker that reached the distributor after the
  // lanes were ready, and no marker sent after ready_by may have been passed over.
  task automatic check_resume(input int mark, input realtime not_ready_at, input realtime ready_by,
                              input string label);
    int first;
    if (resume_word.size() <= mark) begin
      fail($sformatf("%s: dealing did not resume", label));
      return;
    end
    first = resume_word[mark];
    if (word_time[first] < not_ready_at - 300.0) begin
      fail($sformatf("%s: dealing resumed at word %0d sent at %0.3f ns, before the lanes were ready",
                     label, first, word_time[first]));
    end
    for (int index = first - 1; index >= 0 && word_time[index] > ready_by; index--) begin
      if (word_turn[index]) begin
        fail($sformatf("%s: marker word %0d sent at %0.3f ns after the lanes were ready was passed over",
                       label, index, word_time[index]));
        break;
      end
    end
    note($sformatf("%s: dealing resumed at marker word %0d", label, first));
  endtask

  // MODEL CASES
  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot read %s", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic run_case(input string name, input bit workload);
    string       folder;
    int          setup_count;
    int          event_count;
    int          final_count;
    logic [31:0] data;
    folder = {"tests/cases/", name, "/"};
    if (!readable({folder, "setup.hex"}) || !readable({folder, "samples.hex"}) ||
        !readable({folder, "events.hex"}) || !readable({folder, "kicks.hex"}) ||
        !readable({folder, "final.hex"})) begin
      return;
    end
    $readmemh({folder, "setup.hex"}, case_setup);
    $readmemh({folder, "samples.hex"}, case_samples);
    $readmemh({folder, "events.hex"}, case_events);
    $readmemh({folder, "kicks.hex"}, case_kicks);
    $readmemh({folder, "final.hex"}, case_final);
    setup_count = int'(case_setup[0]);
    case_word_count = int'(case_samples[0]);
    event_count = int'(case_events[0]);
    case_kick_count = int'(case_kicks[0]);
    final_count = int'(case_final[0]);
    note($sformatf("case %s: %0d setup writes, %0d words, %0d events, %0d kick words, %0d final reads",
                   name, setup_count, case_word_count, event_count, case_kick_count, final_count));

    wait_ready_quietly();
    for (int entry = 1; entry <= setup_count; entry++) begin
      reg_write(case_setup[entry][47:32], case_setup[entry][31:0]);
    end

    case_first = words_sent;
    for (int entry = 1; entry <= event_count; entry++) begin
      event_word.push_back(case_first + int'(case_events[entry][63:48]));
      event_addr.push_back(case_events[entry][47:32]);
      event_data.push_back(case_events[entry][31:0]);
    end
    stream_mode = SOURCE_FILE;
    start_check(CHECK_FILE);
    file_kick_index = 0;
    latency_trusted = workload;
    stream_finished = 1'b0;
    events_done = 1'b0;
    stream_on = 1'b1;
    if (workload) begin
      $display("FIGURE stream_start_ns %0.1f", $realtime);
    end
    fork
      play_events();
    join_none
    wait (words_sent >= case_first + case_word_count);
    if (workload) begin
      $display("FIGURE stream_end_ns %0.1f", $realtime);
    end
    wait (events_done);
    repeat (100) begin
      @(posedge core_clk);
    end

    for (int entry = 1; entry <= final_count; entry++) begin
      reg_read(case_final[entry][47:32], data);
      if (data !== case_final[entry][31:0]) begin
        fail($sformatf("final read %0d of %04h gave %08h, expected %08h", entry, case_final[entry][47:32],
                       data, case_final[entry][31:0]));
      end
    end
    if (file_kick_index != case_kick_count) begin
      fail($sformatf("%0d kick words came out, %0d expected", file_kick_index, case_kick_count));
    end

    if (workload) begin
      if (full_turns == 0) begin
        fail("the workload holds no full turn");
      end
      $display("FIGURE kicks_per_turn %0d", min_turn_kicks);
      if (min_turn_kicks != BUNCHES) begin
        fail($sformatf("a full turn carried %0d kicks", min_turn_kicks));
      end
      if (!latency_trusted || latency_samples == 0) begin
        fail("the port latency could not be measured");
      end else begin
        $display("FIGURE port_latency_ns %0.3f", real'(latency_max) * SAMPLE_PERIOD);
        $display("FIGURE port_latency_sample_cycles %0d", latency_max);
        $display("FIGURE port_latency_core_cycles %0.2f", real'(latency_max) * SAMPLE_PERIOD / core_period);
        note($sformatf("port latency %0d to %0d sample cycles over %0d kick words", latency_min, latency_max,
                       latency_samples));
        if (latency_max - latency_min > 1) begin
          fail("the port latency is not constant");
        end
        if (real'(latency_max) * SAMPLE_PERIOD > 30.0 * core_period) begin
          fail("the port latency exceeds 30 core cycles");
        end
      end
    end
  endtask

  // STATELESS RE-ALIGNMENT SEGMENTS
  // Every TURN_LANE value in turn, each change written a few words after a marker, with a bunch of
  // lane 3 captured in every dealt turn.
  task automatic turn_lane_segment();
    int          first;
    pulse_core_reset(CORE_RESET_MIN);
    wait_ready_quietly();
    configure_stateless(1'b1, 24, 4);
    reg_write(ADDR_CAPTURE_BUNCH, 32'd83);
    reg_write(ADDR_CAPTURE_CTRL, 32'd1);

    start_generated(CHECK_EXACT, 0);
    first = words_sent;
    events_done = 1'b0;
    for (int change = 0; change < 5; change++) begin
      event_word.push_back(first + TURN_WORDS * (2 * change + 1) + 3);
      event_addr.push_back(ADDR_TURN_LANE);
      event_data.push_back(32'((change + 1) % 4));
    end
    fork
      play_events();
    join_none
    stream_until(first + 12 * TURN_WORDS + 10);
    wait (events_done);
    drain();
    check_dealt_all("TURN_LANE changes");

    reg_expect(ADDR_DROP_COUNT, dm_drops, "DROP_COUNT after TURN_LANE changes");
    reg_expect(ADDR_MARKER_ERRORS, dm_errors, "MARKER_ERRORS after TURN_LANE changes");
    reg_expect(ADDR_STATUS, {29'h0, 1'b1, dm_state == DEAL_DEAL, 1'b1}, "STATUS after TURN_LANE changes");
    reg_expect(ADDR_CAPTURE_STATUS, capture_expect.size(), "CAPTURE_STATUS after TURN_LANE changes");
    for (int entry = 0; entry < capture_expect.size(); entry++) begin
      reg_expect(ADDR_CAPTURE0 + 16'(entry), capture_expect[entry], "capture of bunch 83");
    end
    note($sformatf("TURN_LANE segment: %0d kick words checked, %0d words dropped, %0d captures",
                   matched_count, dm_drops, capture_expect.size()));
  endtask

  // Unexpected markers in DEAL and in SYNC, the closest one word after a marker, and missing markers
  // followed by markers both inside and outside the 48-cycle quiet time.
  task automatic marker_segment();
    int first;
    pulse_core_reset(CORE_RESET_MIN);
    wait_ready_quietly();
    configure_stateless(1'b0, 24, 4);
    reg_write(ADDR_TURN_LANE, 32'd2);

    start_generated(CHECK_EXACT, 0);
    first = words_sent;
    marker_force[first + 5] = 1'b1;
    marker_force[first + 213] = 1'b0;
    marker_force[first + 273] = 1'b1;
    marker_force[first + 348] = 1'b1;
    marker_force[first + 556] = 1'b0;
    marker_force[first + 566] = 1'b1;
    marker_force[first + 780] = 1'b1;
    marker_force[first + 783] = 1'b1;
    marker_force[first + 995] = 1'b1;
    marker_force[first + 1099] = 1'b0;
    marker_force[first + 1139] = 1'b1;
    stream_until(first + 1260);
    drain();
    marker_force.delete();
    check_dealt_all("marker events");

    reg_expect(ADDR_DROP_COUNT, dm_drops, "DROP_COUNT after marker events");
    reg_expect(ADDR_MARKER_ERRORS, dm_errors, "MARKER_ERRORS after marker events");
    reg_expect(ADDR_STATUS, {29'h0, 1'b0, dm_state == DEAL_DEAL, 1'b1}, "STATUS after marker events");
    note($sformatf("marker segment: %0d kick words checked, %0d words dropped, %0d marker errors",
                   matched_count, dm_drops, dm_errors));
  endtask

  // RUN: REGS
  task automatic run_regs();
    logic [31:0] data;
    int          first;
    int          windows [3] = '{0, 103, 255};
    logic [15:0] unmapped [$];

    // held broadcast write, issued in the first reg_clk cycle after the reset
    queue_write(broadcast_addr(KPARAM_BASE + 12'd100), 32'h5A5A_1234);
    for (int lane = 0; lane < 4; lane++) begin
      queue_expect(lane_addr(lane, KPARAM_BASE + 12'd100), 32'h5A5A_1234, "held broadcast KPARAM write");
      queue_expect(lane_addr(lane, KPARAM_BASE + 12'd101), 32'h0, "held broadcast KPARAM write, upper half");
    end
    queue_expect(ADDR_ID, ID_VALUE, "ID");
    queue_expect(ADDR_STATUS, 32'h1, "STATUS when ready and idle");

    // reset values
    for (int address = 2; address < 8; address++) begin
      queue_expect(16'(address), 32'h0, "top register after reset");
    end
    for (int word = 0; word < 13; word++) begin
      queue_expect(ADDR_FILL_MASK + 16'(word), 32'h0, "FILL_MASK after reset");
    end
    for (int lane = 0; lane < 4; lane++) begin
      queue_expect(lane_addr(lane, LANE_STATUS), 32'h3, "LANE_STATUS after reset");
      for (int offset = 1; offset < 6; offset++) begin
        queue_expect(lane_addr(lane, 12'(offset)), 32'h0, "lane register after reset");
      end
    end

    // values left by the clear sweep
    for (int lane = 0; lane < 4; lane++) begin
      foreach (windows[k]) begin
        int n;
        n = windows[k];
        if (lane != 0 && lane != 3 && n != 103) begin
          continue;
        end
        queue_expect(lane_addr(lane, STATE_BASE + 12'(n)), 32'h0, "swept STATE");
        queue_expect(lane_addr(lane, GAIN_BASE + 12'(n)), 32'h0, "swept GAIN");
        queue_expect(lane_addr(lane, COV_BASE + 12'(2 * n)), {16'h0000, COV_START}, "swept COV");
        queue_expect(lane_addr(lane, COV_BASE + 12'(2 * n + 1)), {16'h0000, COV_START}, "swept COV, upper half");
        queue_expect(lane_addr(lane, KPARAM_BASE + 12'(2 * n + 1)), 32'h0, "swept KPARAM, upper half");
      end
      queue_expect(lane_addr(lane, KPARAM_BASE + 12'(2 * (lane + 1))), 32'h0, "swept KPARAM");
    end

    // lane registers
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] unique_value;
      unique_value = 16'(16'h1111 * (lane + 1));
      queue_expect(lane_addr(lane, LANE_STATUS), 32'h3, "LANE_STATUS when ready");
      queue_write(lane_addr(lane, LANE_STATUS), 32'h0);
      queue_expect(lane_addr(lane, LANE_STATUS), 32'h3, "LANE_STATUS after a write");
      queue_write(lane_addr(lane, COEF_A), {16'hFFFF, unique_value});
      queue_write(lane_addr(lane, COEF_B), {16'hFFFF, ~unique_value});
      queue_write(lane_addr(lane, PROCESS_NOISE), {16'hFFFF, unique_value ^ 16'h0F0F});
      queue_write(lane_addr(lane, WIDE_HI), {16'hFFFF, unique_value ^ 16'h3C3C});
    end
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] unique_value;
      unique_value = 16'(16'h1111 * (lane + 1));
      queue_expect(lane_addr(lane, COEF_A), {16'h0, unique_value}, "COEF_A");
      queue_expect(lane_addr(lane, COEF_B), {16'h0, ~unique_value}, "COEF_B");
      queue_expect(lane_addr(lane, PROCESS_NOISE), {16'h0, unique_value ^ 16'h0F0F}, "PROCESS_NOISE");
      queue_expect(lane_addr(lane, WIDE_HI), {16'h0, unique_value ^ 16'h3C3C}, "WIDE_HI");
      queue_write(lane_addr(lane, GAIN_FREEZE), 32'hFFFF_FFFF);
      queue_expect(lane_addr(lane, GAIN_FREEZE), 32'h1, "GAIN_FREEZE");
      queue_expect(lane_addr(lane, LANE_STATUS), 32'h7, "LANE_STATUS when frozen");
      queue_write(lane_addr(lane, GAIN_FREEZE), 32'h0);
      queue_expect(lane_addr(lane, GAIN_FREEZE), 32'h0, "GAIN_FREEZE released");
    end

    // WIDE_HI kept through writes to the other lane registers
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] staged;
      staged = 16'(16'hC3A0 + lane);
      queue_write(lane_addr(lane, WIDE_HI), {16'hFFFF, staged});
      queue_write(lane_addr(lane, COEF_A), 32'h0000_1357);
      queue_write(lane_addr(lane, COEF_B), 32'h0000_2468);
      queue_write(lane_addr(lane, PROCESS_NOISE), 32'h0000_0ACE);
      queue_write(lane_addr(lane, GAIN_FREEZE), 32'h0);
      queue_write(lane_addr(lane, COV_BASE + 12'd20), 32'h1234_5678);
      queue_write(lane_addr(lane, KPARAM_BASE + 12'd20), 32'h8765_4321);
    end
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0] staged;
      staged = 16'(16'hC3A0 + lane);
      queue_expect(lane_addr(lane, WIDE_HI), {16'h0, staged}, "WIDE_HI after writes to the other lane registers");
      queue_expect(lane_addr(lane, COV_BASE + 12'd21), {16'h0, staged}, "COV upper half staged before other lane writes");
      queue_expect(lane_addr(lane, KPARAM_BASE + 12'd21), {16'h0, staged},
                   "KPARAM upper half staged before other lane writes");
      queue_expect(lane_addr(lane, COEF_A), 32'h0000_1357, "COEF_A next to WIDE_HI");
      queue_expect(lane_addr(lane, PROCESS_NOISE), 32'h0000_0ACE, "PROCESS_NOISE next to WIDE_HI");
    end

    // memory windows, at three addresses in the outer lanes and at 103 in the inner ones
    for (int lane = 0; lane < 4; lane++) begin
      foreach (windows[k]) begin
        int          n;
        logic [31:0] pattern;
        n = windows[k];
        if (lane != 0 && lane != 3 && n != 103) begin
          continue;
        end
        pattern = {8'(lane), 8'(n), 8'(~n), 8'(16'hA5 + lane)};
        queue_write(lane_addr(lane, STATE_BASE + 12'(n)), pattern);
        queue_write(lane_addr(lane, GAIN_BASE + 12'(n)), ~pattern);
        queue_write(lane_addr(lane, WIDE_HI), {16'h0, 8'(n), 8'(lane + 16'h60)});
        queue_write(lane_addr(lane, COV_BASE + 12'(2 * n)), pattern ^ 32'h0F0F_F0F0);
        queue_write(lane_addr(lane, KPARAM_BASE + 12'(2 * n)), pattern ^ 32'h3333_CCCC);
        if (n == 103) begin
          queue_write(lane_addr(lane, COV_BASE + 12'(2 * n + 1)), 32'hFFFF_FFFF);
          queue_write(lane_addr(lane, KPARAM_BASE + 12'(2 * n + 1)), 32'hFFFF_FFFF);
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      foreach (windows[k]) begin
        int          n;
        logic [31:0] pattern;
        n = windows[k];
        if (lane != 0 && lane != 3 && n != 103) begin
          continue;
        end
        pattern = {8'(lane), 8'(n), 8'(~n), 8'(16'hA5 + lane)};
        queue_expect(lane_addr(lane, STATE_BASE + 12'(n)), pattern, "STATE window");
        queue_expect(lane_addr(lane, GAIN_BASE + 12'(n)), ~pattern, "GAIN window");
        queue_expect(lane_addr(lane, COV_BASE + 12'(2 * n)), pattern ^ 32'h0F0F_F0F0, "COV window");
        queue_expect(lane_addr(lane, COV_BASE + 12'(2 * n + 1)), {16'h0, 8'(n), 8'(lane + 16'h60)},
                   "COV window, upper half");
        queue_expect(lane_addr(lane, KPARAM_BASE + 12'(2 * n)), pattern ^ 32'h3333_CCCC, "KPARAM window");
        queue_expect(lane_addr(lane, KPARAM_BASE + 12'(2 * n + 1)), {16'h0, 8'(n), 8'(lane + 16'h60)},
                   "KPARAM window, upper half");
      end
    end

    // broadcast writes reach every lane and read back as 0
    queue_write(broadcast_addr(COEF_A), 32'h0000_0ABC);
    queue_write(broadcast_addr(WIDE_HI), 32'h0000_0DEF);
    queue_write(broadcast_addr(KPARAM_BASE + 12'd40), 32'h1357_9BDF);
    queue_write(broadcast_addr(COV_BASE + 12'd14), 32'h2468_ACE0);
    queue_write(broadcast_addr(GAIN_BASE + 12'd103), 32'h0102_0304);
    queue_write(broadcast_addr(STATE_BASE + 12'd255), 32'hFEDC_BA98);
    for (int lane = 0; lane < 4; lane++) begin
      queue_expect(lane_addr(lane, COEF_A), 32'h0000_0ABC, "broadcast COEF_A");
      queue_expect(lane_addr(lane, WIDE_HI), 32'h0000_0DEF, "broadcast WIDE_HI");
      queue_expect(lane_addr(lane, KPARAM_BASE + 12'd40), 32'h1357_9BDF, "broadcast KPARAM");
      queue_expect(lane_addr(lane, KPARAM_BASE + 12'd41), 32'h0000_0DEF, "broadcast KPARAM, upper half");
      queue_expect(lane_addr(lane, COV_BASE + 12'd14), 32'h2468_ACE0, "broadcast COV");
      queue_expect(lane_addr(lane, COV_BASE + 12'd15), 32'h0000_0DEF, "broadcast COV, upper half");
      queue_expect(lane_addr(lane, GAIN_BASE + 12'd103), 32'h0102_0304, "broadcast GAIN");
      queue_expect(lane_addr(lane, STATE_BASE + 12'd255), 32'hFEDC_BA98, "broadcast STATE");
    end
    queue_expect(broadcast_addr(COEF_A), 32'h0, "broadcast read");
    queue_expect(broadcast_addr(GAIN_BASE + 12'd103), 32'h0, "broadcast read");
    queue_expect(broadcast_addr(LANE_STATUS), 32'h0, "broadcast read");

    // top registers
    for (int value_index = 0; value_index < 4; value_index++) begin
      queue_write(ADDR_TURN_LANE, 32'(value_index));
      queue_expect(ADDR_TURN_LANE, 32'(value_index), "TURN_LANE");
    end
    queue_write(ADDR_TURN_LANE, 32'hFFFF_FFFC);
    queue_expect(ADDR_TURN_LANE, 32'h0, "TURN_LANE field");
    queue_write(ADDR_CAPTURE_BUNCH, 32'hFFFF_FFFF);
    queue_expect(ADDR_CAPTURE_BUNCH, 32'h1FF, "CAPTURE_BUNCH field");
    queue_write(ADDR_CAPTURE_BUNCH, 32'h1A5);
    queue_expect(ADDR_CAPTURE_BUNCH, 32'h1A5, "CAPTURE_BUNCH");
    queue_write(ADDR_CAPTURE_CTRL, 32'hFFFF_FFFF);
    queue_expect(ADDR_CAPTURE_CTRL, 32'h3, "CAPTURE_CTRL");
    queue_expect(ADDR_STATUS, 32'h5, "STATUS with capture enabled");
    queue_expect(ADDR_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS before any capture");
    queue_write(ADDR_CAPTURE_CTRL, 32'hFFFF_FFFE);
    queue_expect(ADDR_CAPTURE_CTRL, 32'h2, "CAPTURE_CTRL with single capture alone");
    queue_expect(ADDR_STATUS, 32'h1, "STATUS with single capture alone");
    queue_write(ADDR_CAPTURE_CTRL, 32'h1);
    queue_expect(ADDR_CAPTURE_CTRL, 32'h1, "CAPTURE_CTRL with single capture cleared");
    queue_write(ADDR_CAPTURE_CTRL, 32'h0);
    queue_expect(ADDR_CAPTURE_CTRL, 32'h0, "CAPTURE_CTRL cleared");
    queue_expect(ADDR_STATUS, 32'h1, "STATUS with capture disabled");
    queue_write(ADDR_CAPTURE_STATUS, 32'hFFFF_FFFF);
    queue_expect(ADDR_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS after a write");
    queue_write(ADDR_ID, 32'h0);
    queue_expect(ADDR_ID, ID_VALUE, "ID after a write");
    queue_write(ADDR_STATUS, 32'hFFFF_FFFF);
    queue_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
    for (int word = 0; word < 13; word++) begin
      queue_write(ADDR_FILL_MASK + 16'(word), 32'h9E37_79B9 * (word + 1));
    end
    for (int word = 0; word < 13; word++) begin
      queue_expect(ADDR_FILL_MASK + 16'(word), 32'h9E37_79B9 * (word + 1), "FILL_MASK");
    end

    // counters: words before the first marker, an unexpected marker and a missing one
    for (int word = 0; word < 13; word++) begin
      queue_write(ADDR_FILL_MASK + 16'(word), 32'h0);
    end
    queue_write(ADDR_TURN_LANE, 32'h0);
    run_ops();
    start_generated(CHECK_EXACT, 3);
    first = words_sent;
    marker_force[first + 8] = 1'b1;
    marker_force[first + 112] = 1'b0;
    stream_until(first + 120);
    drain();
    marker_force.delete();
    check_dealt_all("counter stream");
    if (dm_drops != 115 || dm_errors != 2) begin
      fail($sformatf("bench model: %0d drops and %0d marker errors", dm_drops, dm_errors));
    end
    queue_expect(ADDR_DROP_COUNT, 32'd115, "DROP_COUNT");
    queue_expect(ADDR_MARKER_ERRORS, 32'd2, "MARKER_ERRORS");
    queue_expect(ADDR_DROP_COUNT, 32'd115, "DROP_COUNT read twice");
    queue_expect(ADDR_STATUS, 32'h1, "STATUS after a missing marker");
    queue_write(ADDR_DROP_COUNT, 32'h0);
    queue_expect(ADDR_DROP_COUNT, 32'd0, "DROP_COUNT cleared");
    queue_expect(ADDR_MARKER_ERRORS, 32'd2, "MARKER_ERRORS kept");
    queue_write(ADDR_MARKER_ERRORS, 32'hFFFF_FFFF);
    queue_expect(ADDR_MARKER_ERRORS, 32'd0, "MARKER_ERRORS cleared");

    // capture buffers answer reads
    run_ops();
    reg_read(ADDR_CAPTURE0, data);
    reg_read(ADDR_CAPTURE0 + 16'hFF, data);
    reg_read(ADDR_CAPTURE1, data);
    reg_read(ADDR_CAPTURE1 + 16'h80, data);
    reg_read(ADDR_CAPTURE1 + 16'hFF, data);

    // unmapped addresses read 0, ignore writes and alias nothing
    queue_write(ADDR_TURN_LANE, 32'h1);
    queue_write(ADDR_CAPTURE_BUNCH, 32'h0C3);
    queue_write(ADDR_FILL_MASK, 32'h0F1E_2D3C);
    queue_write(ADDR_FILL_MASK + 16'd5, 32'h0F1E_2D41);
    queue_write(ADDR_FILL_MASK + 16'd12, 32'h0F1E_2D48);
    for (int lane = 0; lane < 4; lane++) begin
      queue_write(lane_addr(lane, COEF_A), 32'(16'h1234 + lane));
      queue_write(lane_addr(lane, COEF_B), 32'(16'h2345 + lane));
      queue_write(lane_addr(lane, WIDE_HI), 32'(16'h4567 + lane));
      queue_write(lane_addr(lane, STATE_BASE + 12'd1), 32'h1000_0001 + 32'(lane));
      queue_write(lane_addr(lane, GAIN_BASE + 12'd1), 32'h2000_0002 + 32'(lane));
      queue_write(lane_addr(lane, COV_BASE), 32'h3000_0003 + 32'(lane));
      queue_write(lane_addr(lane, KPARAM_BASE), 32'h4000_0004 + 32'(lane));
    end
    unmapped = '{16'h000A, 16'h001D, 16'h0030, 16'h00FF, 16'h0310, 16'h0C02, 16'h5001, 16'h6002,
                 16'h7FFF, 16'h9001, 16'hF001, 16'hFFFF, 16'h1006, 16'h10FF, 16'h1301, 16'h13FF,
                 16'h1800, 16'h1A00, 16'h2E01, 16'h4FFF};
    foreach (unmapped[k]) begin
      queue_expect(unmapped[k], 32'h0, "unmapped read");
    end
    foreach (unmapped[k]) begin
      queue_write(unmapped[k], 32'hFFFF_FFFF);
    end
    queue_write(broadcast_addr(12'h006), 32'hFFFF_FFFF);
    queue_write(broadcast_addr(12'h300), 32'hFFFF_FFFF);
    queue_write(broadcast_addr(12'h800), 32'hFFFF_FFFF);
    queue_write(broadcast_addr(12'hC01), 32'hFFFF_FFFF);
    queue_expect(ADDR_ID, ID_VALUE, "ID after unmapped writes");
    queue_expect(ADDR_STATUS, 32'h1, "STATUS after unmapped writes");
    queue_expect(ADDR_TURN_LANE, 32'h1, "TURN_LANE after unmapped writes");
    queue_expect(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after unmapped writes");
    queue_expect(ADDR_MARKER_ERRORS, 32'h0, "MARKER_ERRORS after unmapped writes");
    queue_expect(ADDR_CAPTURE_BUNCH, 32'h0C3, "CAPTURE_BUNCH after unmapped writes");
    queue_expect(ADDR_CAPTURE_CTRL, 32'h0, "CAPTURE_CTRL after unmapped writes");
    queue_expect(ADDR_FILL_MASK, 32'h0F1E_2D3C, "FILL_MASK0 after unmapped writes");
    queue_expect(ADDR_FILL_MASK + 16'd5, 32'h0F1E_2D41, "FILL_MASK5 after unmapped writes");
    queue_expect(ADDR_FILL_MASK + 16'd12, 32'h0F1E_2D48, "FILL_MASK12 after unmapped writes");
    for (int lane = 0; lane < 4; lane++) begin
      queue_expect(lane_addr(lane, COEF_A), 32'(16'h1234 + lane), "COEF_A after unmapped writes");
      queue_expect(lane_addr(lane, COEF_B), 32'(16'h2345 + lane), "COEF_B after unmapped writes");
      queue_expect(lane_addr(lane, GAIN_FREEZE), 32'h0, "GAIN_FREEZE after unmapped writes");
      queue_expect(lane_addr(lane, WIDE_HI), 32'(16'h4567 + lane), "WIDE_HI after unmapped writes");
      queue_expect(lane_addr(lane, STATE_BASE + 12'd1), 32'h1000_0001 + 32'(lane), "STATE after unmapped writes");
      queue_expect(lane_addr(lane, GAIN_BASE + 12'd1), 32'h2000_0002 + 32'(lane), "GAIN after unmapped writes");
      queue_expect(lane_addr(lane, COV_BASE), 32'h3000_0003 + 32'(lane), "COV after unmapped writes");
      queue_expect(lane_addr(lane, COV_BASE + 12'd1), 32'(16'h4567 + lane), "COV upper half after unmapped writes");
      queue_expect(lane_addr(lane, KPARAM_BASE), 32'h4000_0004 + 32'(lane), "KPARAM after unmapped writes");
    end

    // a minimum core reset, then a lane read issued in the first reg_clk cycle after it
    run_ops();
    pulse_core_reset(CORE_RESET_MIN);
    queue_expect(lane_addr(3, COV_BASE + 12'd14), {16'h0000, COV_START}, "COV read held over the clear sweep");
    queue_expect(ADDR_STATUS, 32'h1, "STATUS after a core reset");
    queue_expect(ADDR_TURN_LANE, 32'h0, "TURN_LANE after a core reset");
    queue_expect(ADDR_CAPTURE_BUNCH, 32'h0, "CAPTURE_BUNCH after a core reset");
    queue_expect(ADDR_FILL_MASK, 32'h0, "FILL_MASK0 after a core reset");
    queue_expect(ADDR_FILL_MASK + 16'd12, 32'h0, "FILL_MASK12 after a core reset");
    for (int lane = 0; lane < 4; lane++) begin
      queue_expect(lane_addr(lane, COEF_A), 32'h0, "COEF_A after a core reset");
      queue_expect(lane_addr(lane, COEF_B), 32'h0, "COEF_B after a core reset");
      queue_expect(lane_addr(lane, PROCESS_NOISE), 32'h0, "PROCESS_NOISE after a core reset");
      queue_expect(lane_addr(lane, WIDE_HI), 32'h0, "WIDE_HI after a core reset");
      queue_expect(lane_addr(lane, STATE_BASE), 32'h0, "STATE after a core reset");
      queue_expect(lane_addr(lane, GAIN_BASE), 32'h0, "GAIN after a core reset");
      queue_expect(lane_addr(lane, COV_BASE), {16'h0000, COV_START}, "COV after a core reset");
      queue_expect(lane_addr(lane, KPARAM_BASE + 12'd100), 32'h0, "KPARAM after a core reset");
    end
    run_ops();
  endtask

  // RUN: COLLIDE
  // Gain writes land at a swept offset from the gain read of their bunch, one write per turn, to
  // bunches 241 and 247 through their lane windows and to lane bunch 45 by broadcast. The lanes run
  // in lockstep, so the broadcast word must carry four old or four new kicks.
  // Requests rise on falling reg_clk edges only. The offset comes from the phase of reg_clk against
  // the sample word, which moves by 32.624 ns per turn, and from the choice of reg_clk cycle.
  task automatic run_collide();
    localparam int TARGETS = 3;
    localparam int STEPS = 48;
    localparam realtime WINDOW_LO = -20.0;
    localparam realtime WINDOW_HI = 60.0;
    int          target_w [TARGETS] = '{60, 61, 45};
    int          target_lane [TARGETS] = '{1, 3, -1};   // -1 for broadcast
    string       target_name [TARGETS] = '{"bunch 241", "bunch 247", "lane bunch 45 by broadcast"};
    logic [15:0] gains [2] = '{16'h7000, 16'h1800};
    realtime     offsets [TARGETS][STEPS];
    int          words [TARGETS][STEPS];
    int          first;

    wait_ready_quietly();
    for (int target = 0; target < TARGETS; target++) begin
      int n;
      n = target_w[target];
      for (int lane = 0; lane < 4; lane++) begin
        if (target_lane[target] < 0 || target_lane[target] == lane) begin
          queue_write(lane_addr(lane, GAIN_BASE + 12'(n)), {16'h0000, k1_value(n)});
          queue_write(lane_addr(lane, KPARAM_BASE + 12'(2 * n)), {phi_value(lane, n), g_value(lane, n)});
        end
      end
    end
    configure_stateless(1'b0, 0, 0);
    start_generated(CHECK_EXACT, 0);
    first = words_sent;
    stream_on = 1'b1;
    for (int turn = 0; turn < TARGETS * STEPS; turn++) begin
      int          target;
      int          step;
      int          marker;
      realtime     sample_edge;
      realtime     candidate;
      realtime     chosen;
      realtime     spread;
      realtime     capture;
      logic [15:0] address;
      target = turn % TARGETS;
      step = turn / TARGETS;
      marker = first + TURN_WORDS * turn;
      wait_words(marker + 1);
      collide_word = marker + target_w[target];
      collide_n = target_w[target];
      collide_lanes = (target_lane[target] < 0) ? 4'b1111 : 4'(1 << target_lane[target]);
      collide_value = gains[step % 2];
      for (int i = 0; i < 4; i++) begin
        collide_samples[i] = 12'(12'h400 + 12'(random_below(1024)));
      end
      sample_edge = word_time[marker] + real'(target_w[target]) * SAMPLE_PERIOD;

      // capture edge farthest from the offsets this target has had
      candidate = REG_PHASE + REG_PERIOD * $ceil((sample_edge + WINDOW_LO - REG_PHASE) / REG_PERIOD);
      chosen = candidate;
      spread = -1.0;
      for (; candidate < sample_edge + WINDOW_HI; candidate += REG_PERIOD) begin
        realtime nearest;
        nearest = 1.0e9;
        for (int k = 0; k < step; k++) begin
          realtime distance;
          distance = candidate - sample_edge - offsets[target][k];
          if (distance < 0.0) begin
            distance = -distance;
          end
          if (distance < nearest) begin
            nearest = distance;
          end
        end
        if (nearest > spread) begin
          spread = nearest;
          chosen = candidate;
        end
      end

      if (target_lane[target] < 0) begin
        address = broadcast_addr(GAIN_BASE + 12'(collide_n));
      end else begin
        address = lane_addr(target_lane[target], GAIN_BASE + 12'(collide_n));
      end
      reg_write_launched(chosen - REG_HALF, address, {16'h0000, collide_value}, capture);
      offsets[target][step] = capture - sample_edge;
      words[target][step] = collide_word;
    end
    wait_words(first + TURN_WORDS * TARGETS * STEPS + 20);
    drain();
    collide_word = -1;
    check_dealt_all("collision sweep");

    for (int target = 0; target < TARGETS; target++) begin
      realtime last_new;
      realtime first_old;
      realtime sorted [$];
      realtime widest;
      int      new_count;
      new_count = 0;
      last_new = -1.0e9;
      first_old = 1.0e9;
      for (int step = 0; step < STEPS; step++) begin
        sorted.push_back(offsets[target][step]);
        if (word_alt_hit[words[target][step]]) begin
          new_count++;
          if (offsets[target][step] > last_new) begin
            last_new = offsets[target][step];
          end
        end else if (offsets[target][step] < first_old) begin
          first_old = offsets[target][step];
        end
      end
      sorted.sort();
      widest = 0.0;
      for (int k = 1; k < STEPS; k++) begin
        if (sorted[k] - sorted[k - 1] > widest) begin
          widest = sorted[k] - sorted[k - 1];
        end
      end
      note($sformatf("%s: %0d of %0d writes used the new gain in their own turn; latest such capture %0.3f ns, earliest old %0.3f ns from the sample edge; offsets %0.3f to %0.3f ns, widest step %0.3f ns",
                     target_name[target], new_count, STEPS, last_new, first_old, sorted[0], sorted[STEPS - 1], widest));
      if (widest > core_period / 2.0) begin
        fail($sformatf("bench stimulus: the offsets of %s leave a step of %0.3f ns", target_name[target], widest));
      end
      if (new_count == 0 || new_count == STEPS) begin
        fail($sformatf("the offset sweep of %s did not cross the gain read", target_name[target]));
      end
      if (last_new - first_old >= core_period) begin
        fail($sformatf("the gain change of %s is not monotonic in the offset (%0.3f ns overlap)", target_name[target],
                       last_new - first_old));
      end
    end
  endtask

  // RUN: COLLIDE, WRITE AGAINST READ
  // Broadcast writes to the STATE and GAIN words of lane bunch 62 are launched at a chosen distance d,
  // in core edges, from the sample FIFO write of that word, so one d always puts the write in the same
  // cycle against the read. The state window is the reference: a state write is read if it lands up
  // to the read cycle, overwritten by the write-back in the six cycles after, and kept from then on.
  // A gain write must be read up to exactly the same d, which holds only if the wrapper returns the
  // new word when the two meet in one cycle.
  // Bunch 62 has a sine kick term only (phi index 64), so its kick shows the x1 that was read. With
  // a = b = 0 the x1 written back is k1 times the innovation, which shows the gain that was used.
  localparam int CROSS_BUNCH = 62;     // bunches 248 to 251 are not masked
  localparam int CROSS_TURNS = 150;
  localparam int D_OFFSET = 32;
  localparam int CROSS_NONE = 0;
  localparam int CROSS_NEW = 1;
  localparam int CROSS_LOST = 2;
  localparam int CROSS_AFTER = 3;
  localparam int CROSS_OLD = 4;
  localparam string REGIME_NAMES [5] = '{"unexplained", "new", "lost", "after the write-back", "old"};
  localparam string KIND_NAMES [2] = '{"STATE", "GAIN"};

  function automatic int core_edge_at(input realtime when, output bit close);
    real position;
    position = (when - CORE_PHASE) / core_period;
    close = (position - $floor(position)) * core_period < 0.2 || ($ceil(position) - position) * core_period < 0.2;
    return int'($ceil(position));
  endfunction

  function automatic logic [15:0] probe_value(input longint x1);
    longint sphi;
    longint kick;
    sphi = sat16(rshift_round(longint'(32767) * sin8(8'd64), 15));
    kick = sat16(rshift_round(sphi * x1, 16));
    return kick[15:0];
  endfunction

  function automatic longint written_x1(input longint k1, input logic [11:0] sample);
    return sat16(rshift_round(k1 * longint'($signed(innovation(sample))), 15));
  endfunction

  function automatic int cross_score(input int kind, input int d, input bit known, input int d_top,
                                     input int seen);
    int offset;
    if (!known) begin
      return seen;
    end
    offset = d - d_top;
    if (kind == 0 && (offset == 0 || offset == 1 || (offset >= 5 && offset <= 7))) begin
      return seen;
    end
    if (kind == 1 && (offset == 0 || offset == 1)) begin
      return seen;
    end
    if (offset >= -2 && offset <= 9) begin
      return 4 + seen;
    end
    return 100 + seen;
  endfunction

  function automatic int expected_regime(input int kind, input int d, input int d_top);
    if (kind == 1) begin
      return (d <= d_top) ? CROSS_NEW : CROSS_OLD;
    end
    if (d <= d_top) begin
      return CROSS_NEW;
    end
    return (d <= d_top + 6) ? CROSS_LOST : CROSS_AFTER;
  endfunction

  task automatic write_read_crossing();
    int          first;
    longint      x1_now [4];
    longint      k1_now [4];
    longint      k1_before [4];
    int          state_first [4];
    logic [11:0] gain_samples [4];
    longint      state_value;
    longint      gain_value;
    bit          state_pending;
    bit          gain_pending;
    int          record_kind [$];
    int          record_d [$];
    int          record_regime [$];
    int          seen [2][2 * D_OFFSET];
    bit          known;
    int          d_top;
    int          lane_top [4];

    pulse_core_reset(CORE_RESET_MIN);
    wait_ready_quietly();
    configure_stateless(1'b0, 24, 4);
    reg_write(broadcast_addr(KPARAM_BASE + 12'(2 * CROSS_BUNCH)), 32'h4000_7FFF);
    x1_now = '{default: 0};
    k1_now = '{default: 0};
    seen = '{default: '{default: 0}};
    state_pending = 1'b0;
    gain_pending = 1'b0;
    known = 1'b0;
    d_top = 0;
    start_generated(CHECK_EXACT, 0);
    first = words_sent;
    probe_word[first + CROSS_BUNCH] = 1'b1;
    stream_on = 1'b1;

    for (int turn = 1; turn <= CROSS_TURNS; turn++) begin
      int          marker;
      int          target;
      int          slot;
      int          read_edge;
      int          best;
      int          chosen_d;
      bit          close;
      bit          launched;
      realtime     sample_edge;
      realtime     chosen;
      realtime     capture;
      logic [15:0] address;
      logic [31:0] data;
      logic [11:0] samples [4];
      logic [63:0] kick;

      // forced samples and idle cycles around the target word
      marker = first + TURN_WORDS * turn;
      wait_words(marker + 1);
      target = marker + CROSS_BUNCH;
      for (int i = 0; i < 4; i++) begin
        samples[i] = 12'(12'h400 + 12'(random_below(1024)));
        cross_data[12 * i +: 12] = samples[i];
      end
      cross_word = target;
      gap_word = target;
      probe_word[target] = 1'b1;
      sample_edge = word_time[marker] + real'(CROSS_BUNCH + GAP_CYCLES) * SAMPLE_PERIOD;
      read_edge = core_edge_at(sample_edge + SAMPLE_PERIOD, close);

      // STATE write, GAIN write, then a turn without a write
      slot = (turn - 1) % 3;
      launched = 1'b0;
      if (slot < 2 && !close) begin
        best = 1 << 30;
        chosen = 0.0;
        chosen_d = 0;
        for (realtime candidate = REG_PHASE + REG_PERIOD * $ceil((sample_edge - 30.0 - REG_PHASE) / REG_PERIOD);
             candidate <= sample_edge + 100.0; candidate += REG_PERIOD) begin
          int d;
          int score;
          bit edge_close;
          if (candidate < $realtime + REG_PERIOD || candidate < master_free_time + 6.0 * REG_PERIOD) begin
            continue;
          end
          d = core_edge_at(candidate, edge_close) - read_edge;
          if (edge_close || d < -D_OFFSET || d >= D_OFFSET) begin
            continue;
          end
          score = cross_score(slot, d, known, d_top, seen[slot][d + D_OFFSET]);
          if (score < best) begin
            best = score;
            chosen = candidate;
            chosen_d = d;
          end
        end
        if (best < (1 << 30)) begin
          if (slot == 0) begin
            state_value = -longint'(1024 + random_below(8192));
            address = broadcast_addr(STATE_BASE + 12'(CROSS_BUNCH));
            data = {16'(random_word()), 16'(state_value)};
          end else begin
            bit apart;
            do begin
              gain_value = longint'(4096 + random_below(28672));
              apart = 1'b1;
              for (int lane = 0; lane < 4; lane++) begin
                if (gain_value - k1_now[lane] < 2048 && k1_now[lane] - gain_value < 2048) begin
                  apart = 1'b0;
                end
              end
            end while (!apart);
            address = broadcast_addr(GAIN_BASE + 12'(CROSS_BUNCH));
            data = {16'h0000, 16'(gain_value)};
          end
          reg_write_launched(chosen - REG_HALF, address, data, capture);
          if (capture - chosen > 0.001 || chosen - capture > 0.001) begin
            fail($sformatf("bench stimulus: request taken at %0.3f ns, not at %0.3f ns", capture, chosen));
          end
          record_kind.push_back(slot);
          record_d.push_back(chosen_d);
          seen[slot][chosen_d + D_OFFSET]++;
          launched = 1'b1;
        end
      end

      // what each lane read, from its kick
      while (!probe_kick.exists(target)) begin
        @(negedge sample_clk);
      end
      kick = probe_kick[target];
      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] got;
        int          regime;
        got = kick[16 * lane +: 16];
        regime = CROSS_NONE;
        if (slot == 0 && launched) begin
          if (got == probe_value(state_value)) begin
            state_first[lane] = CROSS_NEW;
          end else if (got == probe_value(x1_now[lane])) begin
            state_first[lane] = CROSS_OLD;
          end else begin
            state_first[lane] = CROSS_NONE;
          end
        end else if (slot == 1 && state_pending) begin
          if (got == probe_value(x1_now[lane])) begin
            regime = (state_first[lane] == CROSS_NEW) ? CROSS_NEW :
                     (state_first[lane] == CROSS_OLD) ? CROSS_LOST : CROSS_NONE;
          end else if (got == probe_value(state_value) && state_first[lane] == CROSS_OLD) begin
            regime = CROSS_AFTER;
          end
          record_regime.push_back(regime);
        end else if (slot == 2 && gain_pending) begin
          if (got == probe_value(written_x1(gain_value, gain_samples[lane]))) begin
            regime = CROSS_NEW;
          end else if (got == probe_value(written_x1(k1_before[lane], gain_samples[lane]))) begin
            regime = CROSS_OLD;
          end
          record_regime.push_back(regime);
          k1_now[lane] = gain_value;
        end else if (got != probe_value(x1_now[lane])) begin
          fail($sformatf("turn %0d: lane %0d read an x1 that no write explains (kick %04h, expected %04h)", turn,
                         lane, got, probe_value(x1_now[lane])));
        end
        if ((slot == 0 && launched && state_first[lane] == CROSS_NONE) || ((slot == 1 && state_pending ||
            slot == 2 && gain_pending) && regime == CROSS_NONE)) begin
          fail($sformatf("turn %0d: lane %0d gave a probe kick %04h that matches no outcome of the %s write",
                         turn, lane, got, KIND_NAMES[slot == 2]));
        end
        k1_before[lane] = k1_now[lane];
        x1_now[lane] = written_x1(k1_now[lane], samples[lane]);
      end
      if (slot == 1) begin
        state_pending = 1'b0;
        gain_pending = launched;
        gain_samples = samples;
      end else if (slot == 2) begin
        gain_pending = 1'b0;
      end else begin
        state_pending = launched;
      end

      // stop once the edges of both windows have two trials each
      known = 1'b0;
      d_top = -D_OFFSET;
      for (int k = 0; k < record_regime.size() / 4; k++) begin
        if (record_kind[k] == 0 && record_regime[4 * k] == CROSS_NEW && record_d[k] >= d_top) begin
          d_top = record_d[k];
        end
      end
      for (int k = 0; k < record_regime.size() / 4; k++) begin
        if (record_kind[k] == 0 && record_regime[4 * k] != CROSS_NEW && d_top > -D_OFFSET) begin
          known = 1'b1;
        end
      end
      if (known && d_top >= -D_OFFSET + 2 && d_top + 7 < D_OFFSET && !state_pending && !gain_pending &&
          seen[0][d_top + D_OFFSET] >= 2 && seen[0][d_top + 1 + D_OFFSET] >= 2 &&
          seen[0][d_top + 5 + D_OFFSET] >= 1 && seen[0][d_top + 6 + D_OFFSET] >= 2 &&
          seen[0][d_top + 7 + D_OFFSET] >= 2 && seen[1][d_top + D_OFFSET] >= 2 &&
          seen[1][d_top + 1 + D_OFFSET] >= 2) begin
        break;
      end
    end
    drain();
    cross_word = -1;
    gap_word = -1;
    idle_left = 0;
    probe_word.delete();
    check_dealt_all("write against read");

    // each lane against the windows its own STATE trials give
    for (int lane = 0; lane < 4; lane++) begin
      int top;
      int count [2][2 * D_OFFSET];
      top = -D_OFFSET;
      count = '{default: '{default: 0}};
      for (int k = 0; k < record_regime.size() / 4; k++) begin
        if (record_kind[k] == 0 && record_regime[4 * k + lane] == CROSS_NEW && record_d[k] > top) begin
          top = record_d[k];
        end
      end
      lane_top[lane] = top;
      for (int k = 0; k < record_regime.size() / 4; k++) begin
        int expected;
        int got;
        expected = expected_regime(record_kind[k], record_d[k], top);
        got = record_regime[4 * k + lane];
        count[record_kind[k]][record_d[k] + D_OFFSET]++;
        if (got != expected) begin
          fail($sformatf("lane %0d: a %s write at d = %0d was %s, expected %s (state writes are used up to d = %0d)",
                         lane, KIND_NAMES[record_kind[k]], record_d[k], REGIME_NAMES[got],
                         REGIME_NAMES[expected], top));
        end
      end
      if (top <= -D_OFFSET + 1 || top + 7 >= D_OFFSET || count[0][top + 1 + D_OFFSET] == 0 ||
          count[0][top + 6 + D_OFFSET] == 0 || count[0][top + 7 + D_OFFSET] == 0 ||
          count[1][top + D_OFFSET] == 0 || count[1][top + 1 + D_OFFSET] == 0) begin
        fail($sformatf("bench stimulus: lane %0d: the trials do not cover both edges of both windows around d = %0d",
                       lane, top));
      end
    end
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_top[lane] != lane_top[0]) begin
        fail($sformatf("lane %0d uses state writes up to d = %0d, lane 0 up to d = %0d", lane, lane_top[lane],
                       lane_top[0]));
      end
    end
    note($sformatf("write against read: %0d trials, writes used up to d = %0d; at d = %0d there were %0d STATE and %0d GAIN writes",
                   record_kind.size(), lane_top[0], lane_top[0], seen[0][lane_top[0] + D_OFFSET],
                   seen[1][lane_top[0] + D_OFFSET]));
  endtask

  // RUN: FREEZE, ACKNOWLEDGE LATENCY
  // The port looks at the lane acknowledge only once per 5.5 core cycles, so the trials are built
  // around a lone tapped word whose FIFO write edge F is a multiple of STRIDE. Every such word meets
  // the refresh slots alike, and refresh idle rises at the same distance from F. Timed LANE_STATUS
  // reads find that distance, and GAIN_FREEZE writes then land 1 to 3 cycles short of it, once with
  // the latch edge early and once late in its core cycle. An acknowledge that is a few cycles off
  // then moves reg_ack by a register cycle in at least one of the two.
  localparam int FREEZE_ACK_EDGES = 5;    // lane edges from the request edge with refresh idle
  localparam int REQUEST_EDGES = 4;     // first core edge after the latch edge to the lane request edge
  localparam int RETURN_EDGES = 3;      // lane acknowledge edge to the port acknowledge level
  localparam int PROBE_LOW = 16;
  localparam int PROBE_HIGH = 112;

  realtime pipes_empty_at;
  int      trial_write_edge;
  int      trial_request_edge;
  realtime trial_ack_edge;

  function automatic realtime core_time(input int edge_index);
    return CORE_PHASE + real'(edge_index) * core_period;
  endfunction

  function automatic realtime expected_reg_ack(input int lane_ack_edge, output bit close);
    realtime level;
    realtime first;
    level = core_time(lane_ack_edge + RETURN_EDGES);
    first = REG_PHASE + REG_PERIOD * $ceil((level - REG_PHASE + 0.001) / REG_PERIOD);
    close = first - level < 0.2;
    return first + 2.0 * REG_PERIOD;
  endfunction

  // With TURN_LANE at 0 each lane holds lane bunch w of word w, so a tap hits all four lanes.
  function automatic bit next_word_tapped();
    int w;
    int phase;
    w = (dm_w + 1) % TURN_WORDS;
    phase = (w == 0) ? dm_turns_dealt % STRIDE : (dm_turns_dealt + STRIDE - 1) % STRIDE;
    return w % STRIDE == phase;
  endfunction

  // Picks the sample edge of the lone word and a latch edge that puts the lane request edge offset
  // core edges after F. A far latch edge lies more than half a core cycle before the next core edge.
  task automatic plan_trial(input bit with_word, input int offset, input int idle_offset, input bit far,
                            output realtime word_edge, output realtime latch_edge);
    realtime candidate;
    realtime start;
    start = $realtime + 4.0 * REG_PERIOD;
    if (start < pipes_empty_at) begin
      start = pipes_empty_at;
    end
    candidate = SAMPLE_PHASE + SAMPLE_PERIOD * $ceil((start - SAMPLE_PHASE) / SAMPLE_PERIOD);
    for (int step = 0; step < 2000; step++) begin
      int      write_edge;
      int      first;
      int      lane_ack;
      realtime latch;
      realtime lead;
      bit      close;
      candidate += SAMPLE_PERIOD;
      write_edge = core_edge_at(candidate + SAMPLE_PERIOD, close);
      if (with_word && (close || write_edge % STRIDE != 0)) begin
        continue;
      end
      first = write_edge + offset - REQUEST_EDGES;
      latch = REG_PHASE + REG_PERIOD * $ceil((core_time(first - 1) - REG_PHASE) / REG_PERIOD);
      lead = core_time(first) - latch;
      if (lead < 0.2 || lead > core_period - 0.2) begin
        continue;
      end
      if (far ? lead < core_period / 2.0 + 0.1 : lead > core_period / 2.0 - 0.1) begin
        continue;
      end
      if (latch - REG_HALF < candidate + SAMPLE_HALF || latch < master_free_time + 5.0 * REG_PERIOD) begin
        continue;
      end
      lane_ack = write_edge + ((offset + FREEZE_ACK_EDGES > idle_offset) ? offset + FREEZE_ACK_EDGES : idle_offset);
      void'(expected_reg_ack(lane_ack, close));
      if (close) begin
        continue;
      end
      word_edge = candidate;
      latch_edge = latch;
      return;
    end
    fail("bench stimulus: no sample edge fits a freeze trial");
    word_edge = 0.0;
    latch_edge = 0.0;
  endtask

  task automatic freeze_trial(input int lane, input bit write, input bit with_word, input int offset,
                              input int idle_offset, input bit far, output logic [31:0] result);
    realtime     word_edge;
    realtime     latch_edge;
    logic [11:0] register;
    bit          close;

    if (with_word) begin
      while (!next_word_tapped()) begin
        stream_until(words_sent + 1);
      end
    end
    plan_trial(with_word, offset, idle_offset, far, word_edge, latch_edge);

    if (with_word) begin
      wait_until(word_edge - SAMPLE_HALF - 1.0);
      stream_until(words_sent + 1);
      if (word_time[words_sent - 1] - word_edge > 0.001 || word_edge - word_time[words_sent - 1] > 0.001 ||
          dm_state != DEAL_DEAL) begin
        fail($sformatf("bench stimulus: lone word %0d went out at %0.3f ns, planned %0.3f ns", words_sent - 1,
                       word_time[words_sent - 1], word_edge));
      end
      pipes_empty_at = word_edge + real'(PROBE_HIGH + 24) * core_period;
    end
    trial_write_edge = core_edge_at(word_edge + SAMPLE_PERIOD, close);

    register = write ? GAIN_FREEZE : LANE_STATUS;
    port_call(write, lane_addr(lane, register), {31'd0, write}, latch_edge - REG_HALF, 1'b0, '0, "", 1'b0);
    if (master_capture - latch_edge > 0.001 || latch_edge - master_capture > 0.001) begin
      fail($sformatf("bench stimulus: request taken at %0.3f ns, not at %0.3f ns", master_capture, latch_edge));
    end
    trial_request_edge = core_edge_at(master_capture, close) + REQUEST_EDGES;
    trial_ack_edge = access_ack_time - REG_HALF;
    result = master_result;
  endtask

  function automatic bit refresh_idle(input int lane, input logic [31:0] status);
    if (status[0] !== 1'b1 || status[2] !== 1'b0 || $isunknown(status[1])) begin
      fail($sformatf("lane %0d: LANE_STATUS %08h in a latency trial", lane, status));
    end
    return status[1] === 1'b1;
  endfunction

  task automatic freeze_latency();
    logic [31:0] status;
    int          low;
    int          high;
    int          idle_offset;
    int          trials;
    int          longest;
    bit          seen_busy;
    bit          seen_idle;

    drain();
    pipes_empty_at = $realtime;
    if (turn_lane_shadow != 2'd0 || dm_state != DEAL_DEAL) begin
      fail("bench stimulus: the latency trials need TURN_LANE 0 and the distributor in DEAL");
    end

    // REFRESH IDLE IN LANE 0
    low = PROBE_LOW;
    high = PROBE_HIGH;
    seen_busy = 1'b0;
    seen_idle = 1'b0;
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      freeze_trial(0, 1'b0, 1'b1, middle, 0, middle % 2 == 1, status);
      if (refresh_idle(0, status)) begin
        high = middle;
        seen_idle = 1'b1;
      end else begin
        low = middle;
        seen_busy = 1'b1;
      end
    end
    if (!seen_busy || !seen_idle) begin
      fail($sformatf("bench stimulus: the LANE_STATUS reads saw refresh idle %s", seen_idle ? "always" : "never"));
    end

    // A read registered at edge e returns the refresh idle of the cycle that ends at edge e + 1.
    idle_offset = high + 1;

    // OTHER LANES IN LOCKSTEP
    for (int lane = 1; lane < 4; lane++) begin
      freeze_trial(lane, 1'b0, 1'b1, high - 1, 0, 1'b0, status);
      seen_busy = !refresh_idle(lane, status);
      freeze_trial(lane, 1'b0, 1'b1, high, 0, 1'b1, status);
      if (!seen_busy || !refresh_idle(lane, status)) begin
        fail($sformatf("lane %0d: refresh idle does not rise %0d core edges after the FIFO write as in lane 0",
                       lane, idle_offset));
      end
    end

    // FREEZE WRITES
    // Two writes with the refresh idle, then two at each distance of 1 to 3 cycles short of it.
    trials = 0;
    longest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int trial = 0; trial < 8; trial++) begin
        bit      with_word;
        int      shortfall;
        int      lane_ack;
        realtime expected;
        bit      close;
        with_word = trial >= 2;
        shortfall = trial / 2;
        freeze_trial(lane, 1'b1, with_word, idle_offset - FREEZE_ACK_EDGES - shortfall, idle_offset, trial % 2 == 1,
                     status);
        lane_ack = trial_request_edge + FREEZE_ACK_EDGES;
        if (with_word && trial_write_edge + idle_offset > lane_ack) begin
          lane_ack = trial_write_edge + idle_offset;
        end
        expected = expected_reg_ack(lane_ack, close);
        if (trial_ack_edge - expected > 0.001 || expected - trial_ack_edge > 0.001) begin
          fail($sformatf("lane %0d: GAIN_FREEZE write registered at core edge %0d was acknowledged on the reg_clk edge at %0.3f ns, expected %0.3f ns for a lane acknowledge at edge %0d",
                         lane, trial_request_edge, trial_ack_edge, expected, lane_ack));
        end
        if (lane_ack - trial_request_edge > longest) begin
          longest = lane_ack - trial_request_edge;
        end
        trials++;
        reg_write(lane_addr(lane, GAIN_FREEZE), 32'h0);
      end
    end
    note($sformatf("GAIN_FREEZE latency: refresh idle %0d core edges after the FIFO write of a lone tapped word, %0d writes acknowledged %0d to %0d cycles after their request edge",
                   idle_offset, trials, FREEZE_ACK_EDGES, longest));
  endtask

  // RUN: FREEZE
  task automatic run_freeze();
    localparam int FIXED = 12;
    logic [31:0] data;
    realtime     plain_time;
    int          recent;
    int          phase;
    int          target;
    int          list [$];

    wait_ready_quietly();
    reg_write(broadcast_addr(COEF_A), 32'h3800);
    reg_write(broadcast_addr(COEF_B), 32'hF800);
    reg_write(broadcast_addr(PROCESS_NOISE), 32'h0100);
    plain_time = access_time;
    start_generated(CHECK_COUNT, 0);
    stream_on = 1'b1;
    wait_words(words_sent + 3 * TURN_WORDS + 50);

    reg_write(broadcast_addr(GAIN_FREEZE), 32'h1);
    note($sformatf("GAIN_FREEZE acknowledged after %0.1f ns, a plain write after %0.1f ns", access_time, plain_time));

    // The refresh most likely still in flight belongs to the bunch tapped about twenty words before
    // the acknowledge, so that bunch is written first.
    recent = (words_sent - 1 - gen_last_marker) - 20;
    phase = (dm_turns_dealt - 1) % STRIDE;
    if (recent < 0) begin
      recent += TURN_WORDS;
      phase = (phase + STRIDE - 1) % STRIDE;
    end
    target = recent - ((recent - phase) % STRIDE + STRIDE) % STRIDE;
    for (int n = target; n >= 0 && list.size() < 4; n -= STRIDE) begin
      list.push_back(n);
    end
    for (int n = 0; list.size() < FIXED; n += 5) begin
      bit seen;
      seen = 1'b0;
      foreach (list[k]) begin
        if (list[k] == n % TURN_WORDS) begin
          seen = 1'b1;
        end
      end
      if (!seen) begin
        list.push_back(n % TURN_WORDS);
      end
    end
    foreach (list[k]) begin
      reg_write(broadcast_addr(GAIN_BASE + 12'(list[k])), {16'(16'h0A00 + list[k]), 16'(16'h1234 + 8 * list[k])});
    end
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(lane_addr(lane, LANE_STATUS), 32'h7, "LANE_STATUS while frozen");
    end

    wait_words(words_sent + 12 * TURN_WORDS);
    for (int lane = 0; lane < 4; lane++) begin
      foreach (list[k]) begin
        reg_expect(lane_addr(lane, GAIN_BASE + 12'(list[k])), {16'(16'h0A00 + list[k]), 16'(16'h1234 + 8 * list[k])},
                   "fixed gain after 12 frozen turns");
      end
    end

    reg_write(broadcast_addr(GAIN_FREEZE), 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      reg_read(lane_addr(lane, LANE_STATUS), data);
      if (data[2] !== 1'b0 || data[0] !== 1'b1) begin
        fail($sformatf("LANE_STATUS %08h after the freeze was released", data));
      end
    end
    wait_words(words_sent + (STRIDE + 2) * TURN_WORDS);
    for (int lane = 0; lane < 4; lane++) begin
      foreach (list[k]) begin
        reg_read(lane_addr(lane, GAIN_BASE + 12'(list[k])), data);
        if (data === {16'(16'h0A00 + list[k]), 16'(16'h1234 + 8 * list[k])}) begin
          fail($sformatf("gain of lane %0d bunch %0d was not refreshed after the freeze was released",
                         lane, list[k]));
        end
      end
    end
    freeze_latency();
    drain();
    if (min_turn_kicks != BUNCHES || markers_seen != markers_sent) begin
      fail($sformatf("%0d of %0d markers came out, and a full turn carried as few as %0d kicks", markers_seen,
                     markers_sent, min_turn_kicks));
    end
  endtask

  // RUN: RESET_CORE
  // A core reset asserted at a chosen number of core cycles after the request rises, while the
  // read or write is on its way through the port.
  task automatic ack_flight_trial(input logic write, input int step);
    logic [31:0] stored;
    logic [31:0] issued;
    logic [31:0] result;
    logic [31:0] data;
    logic        aborted;
    realtime     asserted;
    stored = 32'(9'h0A0 + step);
    issued = 32'(9'h150 + step);
    reg_write(ADDR_CAPTURE_BUNCH, stored);
    arm_reset(1, real'(step) * core_period + 0.37, CORE_RESET_MIN);
    reg_access(write, ADDR_CAPTURE_BUNCH, issued, result, aborted);
    wait (armed_done);
    asserted = core_assert_time;
    if (access_ack_time < asserted) begin
      if (!write && result !== stored) begin
        fail($sformatf("read finished before the core reset (step %0d) returned %08h", step, result));
      end
      reg_expect(ADDR_CAPTURE_BUNCH, 32'h0, "CAPTURE_BUNCH cleared by the core reset");
    end else begin
      if (!write && result !== 32'h0) begin
        fail($sformatf("read with a core reset at step %0d returned %08h, not the value after the reset",
                       step, result));
      end
      reg_read(ADDR_CAPTURE_BUNCH, data);
      if (data !== (write ? issued : 32'h0)) begin
        fail($sformatf("%s with a core reset at step %0d left CAPTURE_BUNCH at %08h", write ? "write" : "read",
                       step, data));
      end
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    realtime     busy_seen;
    realtime     ready_seen;
    int          mark;
    int          steps;
    int          first_step;

    wait_ready_quietly();
    configure_stateless(1'b0, 12, 4);
    measured_start();
    start_check(CHECK_LOOSE);
    stream_on = 1'b1;

    // minimum length, then a top register access in the first reg_clk cycle after release
    wait_words(gen_last_marker + TURN_WORDS + 30);
    mark = resume_word.size();
    pulse_core_reset(CORE_RESET_MIN);
    reg_expect(ADDR_ID, ID_VALUE, "ID read in the first cycle after a core reset");
    reg_read(ADDR_STATUS, data);
    if (data[0] !== 1'b0) begin
      fail("lanes reported ready right after a core reset");
    end
    wait_ready(busy_seen, ready_seen);
    wait_words(words_sent + 3 * TURN_WORDS);
    check_resume(mark, busy_seen, ready_seen, "minimum core reset");

    // a lane read held across a longer reset
    reg_write(lane_addr(1, KPARAM_BASE + 12'd10), 32'h0000_2345);
    wait_words(gen_last_marker + TURN_WORDS + 50);
    mark = resume_word.size();
    arm_reset(1, 30.0, 500.0);
    reg_read(lane_addr(1, KPARAM_BASE + 12'd10), data);
    wait (armed_done);
    if (data !== 32'h0) begin
      fail($sformatf("lane read held across a core reset returned %08h", data));
    end
    wait_words(words_sent + 3 * TURN_WORDS);
    check_resume(mark, core_release_time, access_ack_time, "core reset of 500 ns");

    // a broadcast write issued in the first reg_clk cycle after a reset of 1.2 us
    wait_words(gen_last_marker + TURN_WORDS + 70);
    mark = resume_word.size();
    pulse_core_reset(1200.0);
    reg_write(broadcast_addr(KPARAM_BASE + 12'd100), 32'h4321_0FED);
    ready_seen = access_ack_time;
    for (int lane = 0; lane < 4; lane++) begin
      reg_expect(lane_addr(lane, KPARAM_BASE + 12'd100), 32'h4321_0FED, "broadcast write held over the sweep");
    end
    wait_words(words_sent + 3 * TURN_WORDS);
    check_resume(mark, core_release_time, ready_seen, "core reset of 1.2 us");

    // acknowledge in flight
    drain();
    start_check(CHECK_NONE);
    reg_write(ADDR_CAPTURE_BUNCH, 32'h0AA);
    reg_read(ADDR_CAPTURE_BUNCH, data);
    // The sweep covers the last 180 ns before reg_ack, in which the core performs the read and its
    // acknowledge crosses back.
    steps = int'(access_time / core_period) + 2;
    first_step = int'((access_time - 180.0) / core_period);
    if (first_step < 0) begin
      first_step = 0;
    end
    note($sformatf("a top register read takes %0.1f ns, core reset steps %0d to %0d", access_time, first_step, steps));
    for (int step = first_step; step <= steps; step++) begin
      ack_flight_trial(1'b0, step);
      if (step % 2 == 0) begin
        ack_flight_trial(1'b1, step);
      end
    end

    // stateless kicks after all of it
    wait_ready_quietly();
    configure_stateless(1'b0, 8, 2);
    start_generated(CHECK_EXACT, 5);
    stream_until(words_sent + 3 * TURN_WORDS);
    drain();
    check_dealt_all("after the core resets");
  endtask

  // RUN: RESET_SAMPLE
  task automatic run_reset_sample();
    localparam int TRIALS = 24;
    logic [31:0] drops_before;
    logic [31:0] drops_after;

    wait_ready_quietly();
    configure_stateless(1'b1, 12, 4);
    measured_start();
    start_check(CHECK_LOOSE);
    stream_on = 1'b1;
    reg_read(ADDR_DROP_COUNT, drops_before);
    for (int trial = 0; trial < TRIALS; trial++) begin
      int      marker;
      int      offset;
      int      resume;
      int      mark;
      int      first_lost;
      int      first_back;
      int      low;
      int      high;
      realtime start;
      wait_words(gen_last_marker + TURN_WORDS + 1);
      marker = gen_last_marker;
      if (trial < 20) begin
        offset = 40;
        start = word_time[marker] + real'(offset) * SAMPLE_PERIOD + real'(trial) * 1.7;
        resume = marker + TURN_WORDS;
      end else begin
        offset = 99;
        start = word_time[marker] + real'(offset) * SAMPLE_PERIOD + real'(trial - 20) * 8.0;
        resume = marker + 2 * TURN_WORDS;
      end
      mark = resume_word.size();
      wait_until(start);
      first_lost = words_sent;
      pulse_sample_reset(SAMPLE_RESET_MIN);
      first_back = words_sent;
      wait_words(resume + 30);
      if (resume_word.size() <= mark) begin
        fail($sformatf("trial %0d: dealing did not resume after a sample reset", trial));
      end else if (resume_word[mark] != resume) begin
        fail($sformatf("trial %0d: dealing resumed at word %0d, expected the marker word %0d", trial,
                       resume_word[mark], resume));
      end
      reg_read(ADDR_DROP_COUNT, drops_after);
      low = resume - first_back - 6;
      high = resume - first_lost + 2;
      if (int'(drops_after - drops_before) < low || int'(drops_after - drops_before) > high) begin
        fail($sformatf("trial %0d: DROP_COUNT rose by %0d, expected %0d to %0d", trial, drops_after - drops_before, low, high));
      end
      drops_before = drops_after;
    end
    drain();
    note($sformatf("%0d sample reset trials, %0d kick words checked", TRIALS, matched_count));
  endtask

  // RUN: RESET_REG
  task automatic reg_reset_trial(input logic write, input logic [15:0] address, input logic [31:0] old_value,
                                 input logic [31:0] new_value, input int cycle);
    logic [31:0] result;
    logic [31:0] data;
    logic        aborted;
    reg_write(address, old_value);
    arm_reset(2, real'(cycle) * REG_PERIOD + 27.0, REG_RESET_MIN);
    reg_access(write, address, new_value, result, aborted);
    wait (armed_done);
    if (!write && !aborted && result !== old_value) begin
      fail($sformatf("read of %04h finished before a register reset in cycle %0d returned %08h", address,
                     cycle, result));
    end
    reg_read(address, data);
    if (write ? (data !== old_value && data !== new_value) : data !== old_value) begin
      fail($sformatf("%s of %04h with a register reset in cycle %0d left %08h (old %08h, issued %08h)",
                     write ? "write" : "read", address, cycle, data, old_value, new_value));
    end
  endtask

  task automatic run_reset_reg();
    wait_ready_quietly();
    for (int cycle = 0; cycle < 12; cycle++) begin
      reg_reset_trial(1'b0, lane_addr(1, COEF_B), 32'(16'h5A00 + cycle), 32'h0, cycle);
      reg_reset_trial(1'b1, lane_addr(1, COEF_B), 32'(16'h5A00 + cycle), 32'(16'h0A5F + cycle), cycle);
    end
    for (int cycle = 0; cycle < 12; cycle += 3) begin
      reg_reset_trial(1'b1, ADDR_CAPTURE_BUNCH, 32'(9'h0C0 + cycle), 32'(9'h131 + cycle), cycle);
    end
  endtask

  // RUN: RESET_ALL
  bit traffic_stop;
  bit traffic_idle;

  task automatic register_traffic();
    logic [31:0] result;
    logic        aborted;
    traffic_idle = 1'b0;
    while (!traffic_stop) begin
      case (random_below(4))
        0: reg_access(1'b1, ADDR_CAPTURE_BUNCH, 32'(random_below(416)), result, aborted);
        1: reg_access(1'b0, ADDR_STATUS, 32'h0, result, aborted);
        2: reg_access(1'b0, lane_addr(random_below(4), KPARAM_BASE + 12'(2 * random_below(104))), 32'h0,
                      result, aborted);
        default: begin
          reg_access(1'b0, ADDR_ID, 32'h0, result, aborted);
          if (!aborted && result !== ID_VALUE) begin
            fail($sformatf("ID read during resets returned %08h", result));
          end
        end
      endcase
    end
    traffic_idle = 1'b1;
  endtask

  task automatic run_reset_all();
    localparam int ROUNDS = 4;
    realtime     busy_seen;
    realtime     ready_seen;

    wait_ready_quietly();
    configure_stateless(1'b0, 8, 2);
    measured_start();
    start_check(CHECK_LOOSE);
    stream_on = 1'b1;
    for (int round = 0; round < ROUNDS; round++) begin
      int      mark;
      int      matched;
      int      nonzero;
      realtime core_delay;
      realtime sample_delay;
      realtime reg_delay;
      wait_words(gen_last_marker + TURN_WORDS + 20 + random_below(60));
      mark = resume_word.size();
      traffic_stop = 1'b0;
      fork
        register_traffic();
      join_none
      #(100.0 + real'(random_below(200)));
      core_delay = real'(random_below(2000)) / 10.0;
      sample_delay = real'(random_below(2000)) / 10.0;
      reg_delay = real'(random_below(2000)) / 10.0;
      note($sformatf("round %0d: core, sample and register resets at +%0.1f, +%0.1f and +%0.1f ns", round,
                     core_delay, sample_delay, reg_delay));
      overlapping_resets(core_delay, sample_delay, reg_delay);
      #(real'(random_below(100)));
      traffic_stop = 1'b1;
      wait (traffic_idle);

      wait_ready(busy_seen, ready_seen);
      reg_expect(ADDR_ID, ID_VALUE, "ID after all resets");
      reg_expect(ADDR_TURN_LANE, 32'h0, "TURN_LANE after all resets");
      reg_expect(ADDR_FILL_MASK + 16'(round), 32'h0, "FILL_MASK after all resets");
      reg_write(ADDR_CAPTURE_BUNCH, 32'(9'h100 + round));
      reg_expect(ADDR_CAPTURE_BUNCH, 32'(9'h100 + round), "CAPTURE_BUNCH after all resets");
      reg_expect(lane_addr(round, COV_BASE + 12'(2 * round + 6)), {16'h0000, COV_START}, "COV after all resets");
      wait_words(words_sent + 2 * TURN_WORDS);
      check_resume(mark, busy_seen, ready_seen, $sformatf("round %0d", round));

      drain();
      configure_stateless(1'b0, 8, 2);
      matched = matched_count;
      nonzero = matched_nonzero;
      stream_until(words_sent + 2 * TURN_WORDS + 20);
      stream_on = 1'b1;
      if (matched_count - matched < TURN_WORDS || matched_nonzero - nonzero < 12) begin
        fail($sformatf("round %0d: %0d kick words checked after recovery, %0d of them nonzero", round,
                       matched_count - matched, matched_nonzero - nonzero));
      end
    end
    drain();
  endtask

  // RUN: FLUSH_REFRESH
  // A refresh of lane bunch 0 is tapped at a marker, the sample domain is reset right after that
  // marker, and the next marker follows as early as the model deals it again. The words the model
  // places between the two markers are sent only where they can reach the distributor, as from a
  // receiver that keeps sending through the reset. A flush whose event data is 1 gets the words
  // before its marker in one stream, so that the marker's tap queues behind the last tap of the turn
  // before, and its reset follows the marker's kick word onto the port.
  localparam logic [15:0] FLUSH_EVENT = 16'hFFFF;
  localparam int          FLUSH_DELAY_CYCLES = 12;     // core cycles from the marker's write to the reset
  localparam int          RESUME_MARGIN = 3;           // sample cycles from the release to the next word

  task automatic run_flush_refresh();
    string       folder;
    int          setup_count;
    int          event_count;
    int          final_count;
    int          flush_word [$];
    bit          flush_streamed [$];
    logic [31:0] data;

    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    folder = {folder, "/flush_refresh/"};
    if (!readable({folder, "setup.hex"}) || !readable({folder, "samples.hex"}) ||
        !readable({folder, "events.hex"}) || !readable({folder, "kicks.hex"}) ||
        !readable({folder, "final.hex"})) begin
      return;
    end
    $readmemh({folder, "setup.hex"}, case_setup);
    $readmemh({folder, "samples.hex"}, case_samples);
    $readmemh({folder, "events.hex"}, case_events);
    $readmemh({folder, "kicks.hex"}, case_kicks);
    $readmemh({folder, "final.hex"}, case_final);
    setup_count = int'(case_setup[0]);
    case_word_count = int'(case_samples[0]);
    event_count = int'(case_events[0]);
    case_kick_count = int'(case_kicks[0]);
    final_count = int'(case_final[0]);
    for (int entry = 1; entry <= event_count; entry++) begin
      if (case_events[entry][47:32] != FLUSH_EVENT) begin
        fail($sformatf("case flush_refresh: event %0d is not a flush", entry));
      end
      flush_word.push_back(int'(case_events[entry][63:48]));
      flush_streamed.push_back(case_events[entry][31:0] != 0);
    end
    if (flush_word.size() == 0) begin
      fail("case flush_refresh holds no flush");
    end

    wait_ready_quietly();
    for (int entry = 1; entry <= setup_count; entry++) begin
      reg_write(case_setup[entry][47:32], case_setup[entry][31:0]);
    end

    case_first = words_sent;
    stream_mode = SOURCE_FILE;
    start_check(CHECK_FILE);
    file_kick_index = 0;
    latency_trusted = 1'b0;
    stream_finished = 1'b0;

    foreach (flush_word[trial]) begin
      int      flush;
      int      resume;
      int      slot;
      int      first_kick;
      int      tapped;
      realtime tapped_time;
      realtime release_time;

      // words up to the tapped marker, whose kicks all leave before it is sent unless streamed
      flush = flush_word[trial];
      if (flush_streamed[trial]) begin
        stream_until(case_first + flush);
      end else begin
        stream_until(case_first + flush - 1);
        drain();
        stream_until(words_sent + 1);
      end
      if (!case_samples[flush][48]) begin
        fail($sformatf("case word %0d before flush %0d is no marker", flush - 1, trial));
      end
      tapped = words_sent - 1;
      tapped_time = word_time[tapped];

      // minimum sample reset once the marker is in the lanes
      if (flush_streamed[trial]) begin
        // The reset clears the marker's kick word before the monitor reads it at the falling edge.
        wait (kick_valid === 1'b1 && kick_turn === 1'b1);
      end else begin
        wait_until(tapped_time + real'(FLUSH_DELAY_CYCLES) * core_period);
      end
      pulse_sample_reset(SAMPLE_RESET_MIN);
      release_time = $realtime;
      first_kick = file_kick_index + 1;

      // the next marker in the case, in the sample slot it holds counted from the tapped marker
      resume = flush;
      while (resume < case_word_count && !case_samples[resume + 1][48]) begin
        resume++;
      end
      if (resume >= case_word_count) begin
        fail($sformatf("no marker follows flush %0d", trial));
        break;
      end
      slot = int'($ceil((release_time + real'(RESUME_MARGIN) * SAMPLE_PERIOD - tapped_time) / SAMPLE_PERIOD));
      if (slot > resume - flush + 1) begin
        fail($sformatf("bench stimulus: flush %0d leaves no slot before the marker", trial));
        slot = resume - flush + 1;
      end

      // Slots before the release stay empty, so their case words are skipped.
      case_first -= slot - 1;
      wait_until(tapped_time - SAMPLE_HALF + (real'(slot) - 0.5) * SAMPLE_PERIOD);
      stream_on = 1'b1;
      wait_words(tapped + resume - flush + 3 - slot);
      note($sformatf("flush %0d: marker words %0d and %0d sent %0.2f core cycles apart, %0d words between them sent; kick word %0d follows the flush",
                     trial, tapped, words_sent - 1, (word_time[words_sent - 1] - tapped_time) / core_period,
                     resume - flush + 1 - slot, first_kick));
    end

    wait (stream_finished);
    repeat (100) begin
      @(posedge core_clk);
    end

    for (int entry = 1; entry <= final_count; entry++) begin
      reg_read(case_final[entry][47:32], data);
      if (data !== case_final[entry][31:0]) begin
        fail($sformatf("final read %0d of %04h gave %08h, expected %08h", entry, case_final[entry][47:32],
                       data, case_final[entry][31:0]));
      end
    end
    if (file_kick_index != case_kick_count) begin
      fail($sformatf("%0d kick words came out, %0d expected", file_kick_index, case_kick_count));
    end
    note($sformatf("%0d flushes after a tapped marker, %0d kick words checked", flush_word.size(), file_kick_index));
  endtask

  // RUN: SINGLE_CAPTURE
  // Bunch 406 is lane 2 bunch 101, in word 101 of the turn, late enough for a write launched after
  // the marker to reach it. A timed turn starts from a paused stream and puts the register port's
  // capture edge of a CAPTURE_CTRL write d core edges after the sample edge of that word. The write
  // lands in the cycle of the capture write of that word for exactly one d, which the stop trials
  // find as the first d at which a write of 0 still lets the word be captured.
  localparam int SINGLE_BUNCH = 406;
  localparam int SINGLE_WORD = 101;
  localparam int STOP_D_LO = 8;
  localparam int STOP_D_HI = 28;

  task automatic expect_capture_state(input string label);
    reg_expect(ADDR_CAPTURE_CTRL, {30'h0, capture_single_shadow, capture_on_shadow}, {label, ", CAPTURE_CTRL"});
    reg_expect(ADDR_STATUS, {29'h0, capture_on_shadow, dm_state == DEAL_DEAL, 1'b1}, {label, ", STATUS"});
    reg_expect(ADDR_CAPTURE_STATUS, {capture_completed_shadow, 7'h0, capture_active_shadow, 8'(capture_index_shadow)},
               {label, ", CAPTURE_STATUS"});
  endtask

  task automatic expect_entries(input logic buffer, input int first, input int count, input string label);
    for (int index = first; index < first + count; index++) begin
      if (!capture_written[buffer][index]) begin
        fail($sformatf("bench stimulus: %s reads buffer %0d entry %0d, which no capture wrote", label, buffer, index));
        return;
      end
      queue_expect((buffer ? ADDR_CAPTURE1 : ADDR_CAPTURE0) + 16'(index), capture_buffer_shadow[buffer][index],
                   $sformatf("%s, buffer %0d entry %0d", label, buffer, index));
    end
    run_ops();
  endtask

  // Streams whole turns from a paused stream at a marker, and pauses before the next marker.
  task automatic stream_turns(input int turns);
    stream_until(words_sent + turns * TURN_WORDS);
    drain();
  endtask

  // Finds the falling sample edge at which to send the next marker, and the reg_clk edge that takes
  // the request, so that the request is taken d core edges after the sample edge of the captured word.
  // Every other reg_clk edge lies 0.196 ns ahead of a core edge and is not used, so the usable edges
  // are 11 core periods apart, and a given d can need a start up to 2 us later.
  function automatic bit plan_timed_turn(input int d, output realtime send, output realtime take);
    realtime first_send;
    first_send = SAMPLE_PHASE + SAMPLE_HALF + SAMPLE_PERIOD * $ceil(($realtime + 20.0 - SAMPLE_PHASE - SAMPLE_HALF) /
                                                                    SAMPLE_PERIOD);
    for (int delay = 0; delay < 320; delay++) begin
      realtime target_edge;
      int      word_core;
      bit      close;
      send = first_send + real'(delay) * SAMPLE_PERIOD;
      target_edge = send + SAMPLE_HALF + real'(SINGLE_WORD) * SAMPLE_PERIOD;
      word_core = core_edge_at(target_edge, close);
      if (close) begin
        continue;
      end
      for (take = REG_PHASE + REG_PERIOD * $ceil((target_edge - 400.0 - REG_PHASE) / REG_PERIOD);
           take < target_edge + 400.0; take += REG_PERIOD) begin
        int take_core;
        bit take_close;
        if (take - REG_HALF < send + 40.0 || take < master_free_time + 6.0 * REG_PERIOD) begin
          continue;
        end
        take_core = core_edge_at(take, take_close);
        if (take_core - word_core == d && !take_close) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // One turn with a CAPTURE_CTRL write at distance d from the captured word. The entry of that word
  // is held back, and the caller applies the outcome it expects.
  task automatic timed_turn(input int d, input logic [31:0] data);
    realtime send;
    realtime take;
    realtime taken;
    int      marker;
    if (!plan_timed_turn(d, send, take)) begin
      fail($sformatf("bench stimulus: no start of the turn puts a write at d = %0d", d));
      return;
    end
    marker = words_sent;
    capture_hold = 1'b1;
    capture_held.delete();
    wait_until(send - SAMPLE_HALF);
    stream_on = 1'b1;
    fork
      reg_write_launched(take - REG_HALF, ADDR_CAPTURE_CTRL, data, taken);
      stream_until(marker + TURN_WORDS);
    join
    drain();
    capture_hold = 1'b0;
    if (word_time[marker] - send - SAMPLE_HALF > 0.001 || send + SAMPLE_HALF - word_time[marker] > 0.001 ||
        taken - take > 0.001 || take - taken > 0.001) begin
      fail($sformatf("bench stimulus: timed turn at d = %0d started late", d));
    end
    if (capture_held.size() != 1) begin
      fail($sformatf("bench stimulus: timed turn at d = %0d held %0d captures", d, capture_held.size()));
      capture_held.push_back('0);
    end
  endtask

  // A write of 0 ends the capture at the edge that ends its cycle, so the word is captured exactly
  // when the write lands in the cycle of the capture write or later.
  task automatic find_stop_edge(output int d_capture);
    logic [31:0] status;
    bit          captured [STOP_D_HI - STOP_D_LO + 1];
    d_capture = STOP_D_HI + 1;
    for (int d = STOP_D_LO; d <= STOP_D_HI; d++) begin
      reg_write(ADDR_CAPTURE_CTRL, 32'h1);
      timed_turn(d, 32'h0);
      reg_read(ADDR_CAPTURE_STATUS, status);
      captured[d - STOP_D_LO] = status[7:0] == 8'd1;
      if (status[7:0] > 8'd1 || status[31:8] != {capture_completed_shadow, 7'h0, capture_active_shadow}) begin
        fail($sformatf("stop trial at d = %0d left CAPTURE_STATUS at %08h", d, status));
      end
      if (captured[d - STOP_D_LO]) begin
        capture_write(capture_held[0]);
        if (d < d_capture) begin
          d_capture = d;
        end
      end
      capture_on_shadow = 1'b0;
      capture_single_shadow = 1'b0;
    end
    for (int d = STOP_D_LO; d <= STOP_D_HI; d++) begin
      if (captured[d - STOP_D_LO] != (d >= d_capture)) begin
        fail($sformatf("a write of 0 at d = %0d %s the captured word, but one at d = %0d did not", d,
                       captured[d - STOP_D_LO] ? "let through" : "stopped", d_capture));
      end
    end
    if (d_capture < STOP_D_LO + 2 || d_capture > STOP_D_HI - 2) begin
      fail($sformatf("bench stimulus: the stop trials put the capture write at d = %0d, too near their ends",
                     d_capture));
    end
    note($sformatf("single capture: a write at d = %0d lands in the cycle of the capture write", d_capture));
  endtask

  task automatic run_single_capture();
    int          d_capture;
    logic [31:0] untouched;

    wait_ready_quietly();
    configure_stateless(1'b0, 24, 4);
    reg_write(ADDR_CAPTURE_BUNCH, SINGLE_BUNCH);
    start_generated(CHECK_EXACT, 0);
    find_stop_edge(d_capture);

    // stop after entry 255, with both buffers kept
    reg_write(ADDR_CAPTURE_CTRL, 32'h3);
    expect_capture_state("single capture armed");
    stream_turns(255);
    expect_capture_state("before entry 255");
    reg_read(ADDR_CAPTURE1, untouched);
    stream_turns(1);
    if (capture_on_shadow || capture_index_shadow != 0 || capture_completed_shadow != 1) begin
      fail("bench model: single capture did not stop after entry 255");
    end
    expect_capture_state("after entry 255");
    stream_turns(2);
    expect_capture_state("two turns after the stop");
    reg_expect(ADDR_CAPTURE1, untouched, "buffer 1 entry 0 after the stop");
    expect_entries(1'b0, 0, 256, "buffer kept by the stop");

    // a re-arm fills the other buffer from index 0
    reg_write(ADDR_CAPTURE_CTRL, 32'h3);
    expect_capture_state("re-armed");
    stream_turns(2);
    expect_capture_state("two turns after the re-arm");
    expect_entries(1'b1, 0, 2, "re-armed capture");
    expect_entries(1'b0, 254, 2, "first buffer after the re-arm");

    // A write of 3 one cycle ahead of entry 255 changes nothing, and the stop follows.
    stream_turns(253);
    timed_turn(d_capture - 1, 32'h3);
    capture_write(capture_held[0]);
    capture_single_shadow = 1'b1;
    expect_capture_state("write of 3 one cycle before entry 255");

    // A write of 3 in the cycle of entry 255 keeps the capture running without a restart.
    reg_write(ADDR_CAPTURE_CTRL, 32'h3);
    stream_turns(255);
    timed_turn(d_capture, 32'h3);
    capture_write(capture_held[0]);
    capture_on_shadow = 1'b1;
    capture_single_shadow = 1'b1;
    expect_capture_state("write of 3 in the cycle of entry 255");
    stream_turns(2);
    expect_capture_state("two turns after a write of 3 met entry 255");
    expect_entries(!capture_active_shadow, 254, 2, "buffer completed under a write of 3");
    expect_entries(capture_active_shadow, 0, 2, "capture after a write of 3 met entry 255");

    // A write of 0 in the cycle of entry 255 stops the capture after that entry.
    stream_turns(253);
    timed_turn(d_capture, 32'h0);
    capture_write(capture_held[0]);
    capture_on_shadow = 1'b0;
    capture_single_shadow = 1'b0;
    expect_capture_state("write of 0 in the cycle of entry 255");
    stream_turns(1);
    expect_capture_state("a turn after a write of 0 met entry 255");
    expect_entries(1'b0, 0, 256, "buffer 0 after the stop");
    expect_entries(1'b1, 0, 256, "buffer 1 after the stop");

    // core reset during a single capture, and a read in the first reg_clk cycle after it
    reg_write(ADDR_CAPTURE_CTRL, 32'h3);
    stream_turns(3);
    expect_capture_state("single capture before a core reset");
    check_dealt_all("single capture");
    pulse_core_reset(CORE_RESET_MIN);
    reg_expect(ADDR_CAPTURE_CTRL, 32'h0, "CAPTURE_CTRL read in the first cycle after a core reset");
    reg_expect(ADDR_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS after a core reset");
    wait_ready_quietly();
    expect_capture_state("after a core reset");
    expect_entries(1'b0, 0, 4, "buffer 0 kept through a core reset");
    expect_entries(1'b1, 254, 2, "buffer 1 kept through a core reset");

    // a plain capture after the reset starts in buffer 0
    configure_stateless(1'b0, 24, 4);
    reg_write(ADDR_CAPTURE_BUNCH, SINGLE_BUNCH);
    reg_write(ADDR_CAPTURE_CTRL, 32'h1);
    start_generated(CHECK_EXACT, 0);
    stream_turns(2);
    check_dealt_all("single capture after a core reset");
    expect_capture_state("capture after a core reset");
    expect_entries(1'b0, 0, 2, "capture after a core reset");
  endtask

  // RUNS
  // Each run is a process of its own, started by name, to keep every compiled process small.
  localparam string RUN_NAMES [13] = '{"workload", "turn_lane", "markers", "capture", "regs", "collide",
                                       "freeze", "reset_core", "reset_sample", "reset_reg", "reset_all",
                                       "flush_refresh", "single_capture"};
  int run_selected;
  bit run_finished;

  initial begin
    #(0.5);
    wait (run_selected == 1);
    run_case("workload", 1'b1);
    run_finished = 1'b1;
  end

  initial begin
    #(0.5);
    wait (run_selected == 2);
    run_case("turn_lane", 1'b0);
    turn_lane_segment();
    run_finished = 1'b1;
  end

  initial begin
    #(0.5);
    wait (run_selected == 3);
    run_case("markers", 1'b0);
    marker_segment();
    run_finished = 1'b1;
  end

  initial begin
    #(0.5);
    wait (run_selected == 4);
    run_case("capture", 1'b0);
    pulse_core_reset(CORE_RESET_MIN);
    run_case("cov_limit", 1'b0);
    run_finished = 1'b1;
  end

  initial begin
    #(0.5);
    wait (run_selected == 5);
    run_regs();
    run_finished = 1'b1;
  end

  initial begin
    #(0.5);
    wait (run_selected == 6);
    run_collide();
    write_read_crossing();
    run_finished = 1'b1;
  end

  initial begin
    #(0.5);
    wait (run_selected == 7);
    run_freeze();
    run_finished = 1'b1;
  end

  initial begin
    #(0.5);
    wait (run_selected == 8);
    run_reset_core();
    run_finished = 1'b1;
  end

  initial begin
    #(0.5);
    wait (run_selected == 9);
    run_reset_sample();
    run_finished = 1'b1;
  end

  initial begin
    #(0.5);
    wait (run_selected == 10);
    run_reset_reg();
    run_finished = 1'b1;
  end

  // The sign-off bench takes twelve runs at most, so the register-reset trials also follow reset_all.
  initial begin
    #(0.5);
    wait (run_selected == 11);
    run_reset_all();
    run_reset_reg();
    run_finished = 1'b1;
  end

  initial begin
    #(0.5);
    wait (run_selected == 12);
    run_flush_refresh();
    run_finished = 1'b1;
  end

  initial begin
    #(0.5);
    wait (run_selected == 13);
    run_single_capture();
    run_finished = 1'b1;
  end

  // MAIN
  initial begin
    int      seed;
    int      run_number;
    realtime limit;
    error_count = 0;
    run_selected = 0;
    checks_on = 1'b0;
    core_cycles = 0;
    sample_edges = 0;
    stream_on = 1'b0;
    stream_finished = 1'b0;
    stream_mode = SOURCE_GEN;
    words_sent = 0;
    gen_last_marker = -TURN_WORDS;
    check_mode = CHECK_NONE;
    file_kick_index = 0;
    last_matched = -1;
    loose_next = 0;
    matched_count = 0;
    matched_nonzero = 0;
    latency_min = 0;
    latency_max = 0;
    latency_samples = 0;
    window_lo = 0;
    window_hi = 0;
    latency_trusted = 1'b1;
    turn_words_seen = 0;
    markers_sent = 0;
    markers_seen = 0;
    min_turn_kicks = 1 << 30;
    full_turns = 0;
    port_busy = 1'b0;
    reg_abort = 1'b0;
    master_request = 1'b0;
    master_free_time = -1.0;
    access_start = 0.0;
    access_ack_time = 0.0;
    access_time = 0.0;
    events_done = 1'b1;
    collide_word = -1;
    collide_n = 0;
    collide_lanes = '0;
    collide_value = '0;
    collide_samples = '{default: '0};
    gap_word = -1;
    idle_left = 0;
    cross_word = -1;
    cross_data = '0;
    stateless_warned = 1'b0;
    rdata_held = 1'b0;
    ack_rose = 1'b0;
    traffic_stop = 1'b0;
    traffic_idle = 1'b1;
    core_assert_time = 0.0;
    core_release_time = 0.0;
    armed_kind = 0;
    armed_done = 1'b1;
    capture_written = '{default: '{default: 1'b0}};
    core_reset_shadow();

    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    sample_valid = 1'b0;
    sample_turn = 1'b0;
    sample_data = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    run_number = 0;
    foreach (RUN_NAMES[k]) begin
      if (RUN_NAMES[k] == test_name) begin
        run_number = k + 1;
      end
    end
    if (run_number == 0) begin
      fail($sformatf("unknown test %s", test_name));
      end_run();
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    prng = 32'h9E37_79B9 ^ 32'(seed);
    if (prng == 0) begin
      prng = 32'h1;
    end
    limit = 2.0e6;
    note($sformatf("test %s, seed %0d", test_name, seed));
    fork
      begin
        #(limit);
        fail("watchdog expired");
        end_run();
      end
      begin
        #(100.0);
        checks_on = 1'b1;
      end
    join_none

    #(1.0);
    note($sformatf("core_clk period %0.3f ns", core_period));
    power_on_reset();
    run_finished = 1'b0;
    run_selected = run_number;
    wait (run_finished);
    if (latency_samples > 0) begin
      note($sformatf("kick latency %0d to %0d sample cycles", latency_min, latency_max));
      if (latency_max - latency_min > 1) begin
        fail("the kick latency varied by more than one sample cycle");
      end
    end
    end_run();
  end

endmodule
