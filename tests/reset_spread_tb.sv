// Mid-stream core reset whose core and flush synchronizers release one core cycle apart.
`timescale 1ns/1ps

// The drop and latency checkers of tb/ report through bbf_tb.note and bbf_tb.fail. This bench
// places an instance of this module under that name, so that their names resolve upwards to it.
module reset_spread_notes;

  int failures = 0;

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("CHECKER FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

endmodule

module reset_spread_tb;

  import bbf_tb_pkg::stateless_kick;
  import bbf_tb_pkg::xorshift32;

  // CLOCKS AND LENGTHS
  // The clocks are those of the stream bench: every edge on the 1 ps grid, the core period from
  // +period_ns with the half period rounded to 1 ps. The core reset is held for its minimum length
  // and the latency is that of the pipeline ("Antares-BBF specification", sections "Minimum
  // lengths" and "Pipeline and latency").
  localparam realtime SAMPLE_HALF = 4.003;
  localparam realtime REG_HALF = 20.0;
  localparam realtime CORE_PHASE = 0.413;
  localparam realtime SAMPLE_PHASE = 1.271;
  localparam realtime REG_PHASE = 2.937;
  localparam realtime POWER_ON = 300.0;
  localparam realtime CORE_RESET_MIN = 160.0;    // 4 x 40 ns
  localparam realtime EDGE_CLEARANCE = 0.15;
  localparam realtime WATCHDOG = 500000.0;       // 500 us

  localparam int TURN_WORDS = 104;
  localparam int LEAD_WORDS = 20;                // words ahead of the first marker
  localparam int TURNS_BEFORE = 2;               // whole turns dealt before the reset
  localparam int RESET_WORD = 50;                // word of the turn after which the reset asserts
  localparam int TURNS_AFTER = 3;                // turns dealt after the release
  localparam int RESUME_WORDS = 5 * TURN_WORDS;  // words after the release within which dealing resumes
  localparam int LATENCY = 18;                   // core cycles, read and write edges counted
  localparam int ACCESS_LIMIT = 2000;            // reg_clk cycles
  localparam int READY_POLLS = 400;
  localparam int DRAIN_CYCLES = 100;             // sample_clk cycles
  localparam int MIN_IN_FLIGHT = 8;              // words in the core pipeline at the assertion
  localparam int KICK_RECENT = 4;                // sample cycles from the last kick to the assertion
  localparam int MAX_WORDS = 8192;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_MARKER_ERRORS = 16'h0004;
  localparam logic [15:0] ADDR_FILL_MASK = 16'h0010;
  localparam logic [11:0] COEF_A = 12'h001;
  localparam logic [11:0] COEF_B = 12'h002;
  localparam logic [11:0] GAIN_FREEZE = 12'h004;
  localparam logic [11:0] WIDE_HI = 12'h005;
  localparam logic [11:0] GAIN_BASE = 12'h200;
  localparam logic [11:0] KPARAM_BASE = 12'h600;

  typedef enum int {
    ORDER_NONE,
    ORDER_CORE_FIRST,
    ORDER_FLUSH_FIRST
  } order_t;

  typedef enum int {
    BEFORE,                                      // before the mid-stream assertion
    ASSERTED,                                    // core_rst_n low
    RELEASED                                     // from the rise of core_rst_n on
  } phase_t;

  // PORTS
  logic        core_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        sample_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        sample_valid = 1'b0;
  logic        sample_turn = 1'b0;
  logic [47:0] sample_data = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         kick_valid;
  wire         kick_turn;
  wire  [63:0] kick_data;
  wire  [11:0] scan_out;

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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (12'd0),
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

  reset_spread_notes bbf_tb ();

  // BENCH STATE
  typedef struct {
    int      serial;
    logic    turn;
    realtime read_time;
    longint  read_cycle;
  } word_t;

  typedef struct {
    int          serial;
    logic        turn;
    logic [63:0] data;
    logic [63:0] expected;
  } entry_t;

  order_t  order;
  phase_t  phase = BEFORE;
  realtime core_half;
  realtime core_period;
  longint  core_cycles = 0;
  longint  sample_cycles = 0;
  longint  reg_cycles = 0;
  int      expect_latency;

  // stream
  bit          streaming = 1'b0;
  int          next_serial = 0;
  logic [47:0] word_data [MAX_WORDS];
  int          serial_of [logic [47:0]];
  logic [31:0] prng = 32'h1234_5678;

  // words from the sample FIFO read to the kick port
  word_t  read_q [$];
  word_t  dealt_q [$];
  entry_t kick_q [$];

  // pairing and data faults, with the first of each
  int    tracker_faults = 0;
  string first_tracker_fault = "";

  // before the reset
  int    kicks_before = 0;
  int    kicks_before_nonzero = 0;
  int    kick_data_faults_before = 0;
  string first_kick_data_fault_before = "";
  longint last_kick_cycle = -1000;

  // the assertion
  realtime assert_time;
  longint  assert_sample_cycle;
  int      lost_in_core;
  int      lost_in_kick_fifo;
  bit      dealing_at_assertion;

  // the release
  realtime release_time;
  longint  release_core_cycle;
  int      core_edges_after = 0;
  int      core_sync_edge = -1;
  int      flush_sync_edge = -1;

  // after the assertion
  int    stale_kicks = 0;
  string first_stale = "";
  int    kick_faults_after = 0;
  string first_kick_fault_after = "";
  int    kicks_after = 0;
  int    kicks_after_nonzero = 0;
  bit    first_kick_after_seen = 1'b0;
  logic  first_kick_after_turn;

  // dealing after the release
  int      reads_after = 0;
  int      accepted_after = 0;
  int      written_after = 0;
  int      dealt_after = 0;
  int      undealt_after = 0;
  int      markers_not_ready = 0;
  bit      resumed = 1'b0;
  int      resume_serial = -1;
  longint  resume_cycle = -1;
  longint  ready_cycle = -1;
  int      resume_faults = 0;
  string   first_resume_fault = "";
  int      drops_after_resume = 0;
  string   first_drop_after_resume = "";
  int      latency_words_after = 0;
  int      latency_low_after = 0;
  int      latency_high_after = 0;
  int      latency_faults_after = 0;
  string   first_latency_fault_after = "";
  longint  status_ready_reg_cycle = -1;
  logic [31:0] drop_count_read;
  logic [31:0] marker_errors_read;

  // unknown outputs after the release, counted per output and clock
  int    unknown_count = 0;
  string first_unknown = "";
  int    samples_checked = 0;

  // register accesses
  bit    access_is_read = 1'b0;
  bit    access_failed = 1'b0;

  int    failed_checks = 0;

  // CLOCKS
  initial begin
    real period_ns;
    string order_name;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "no +period_ns= for the core clock");
    end
    if (!$value$plusargs("order=%s", order_name)) begin
      $fatal(1, "no +order= (none, core_first or flush_first)");
    end
    case (order_name)
      "none": order = ORDER_NONE;
      "core_first": order = ORDER_CORE_FIRST;
      "flush_first": order = ORDER_FLUSH_FIRST;
      default: $fatal(1, "+order=%s is not none, core_first or flush_first", order_name);
    endcase
    if (!$value$plusargs("expect_latency=%d", expect_latency)) begin
      expect_latency = LATENCY;
    end
    core_half = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    core_period = 2.0 * core_half;
    #(CORE_PHASE);
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    #(SAMPLE_PHASE);
    forever #(SAMPLE_HALF) sample_clk = ~sample_clk;
  end

  initial begin
    #(REG_PHASE);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // The counters run from time zero through every reset. A cycle number is the count of rising
  // edges before the one it names.
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  always @(posedge sample_clk) begin
    sample_cycles <= sample_cycles + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycles <= reg_cycles + 1;
  end

  // TIMING HELPERS
  task automatic wait_until(input realtime when);
    if (when > $realtime) begin
      #(when - $realtime);
    end
  endtask

  function automatic realtime edge_distance(input realtime when, input realtime phase_at, input realtime half);
    real position;
    real fraction;
    position = (when - phase_at) / half;
    fraction = position - $floor(position);
    return (fraction < 0.5 ? fraction : 1.0 - fraction) * half;
  endfunction

  // A reset edge is moved off every clock edge, so that no simulator has to order the two.
  function automatic realtime clear_of_edges(input realtime when);
    for (int step = 0; step < 200; step++) begin
      if (edge_distance(when, CORE_PHASE, core_half) >= EDGE_CLEARANCE &&
          edge_distance(when, SAMPLE_PHASE, SAMPLE_HALF) >= EDGE_CLEARANCE &&
          edge_distance(when, REG_PHASE, REG_HALF) >= EDGE_CLEARANCE) begin
        return when;
      end
      when += 0.05;
    end
    return when;
  endfunction

  function automatic void tracker_fault(input string message);
    tracker_faults++;
    if (first_tracker_fault == "") begin
      first_tracker_fault = $sformatf("at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // STATELESS CONFIGURATION
  // With a = b = 0, k2 = 0, the refresh frozen and a phase index of 0 or 128 each kick depends on
  // its own sample alone, so the bench knows every kick word before the reset. The core reset
  // clears the fill mask, so every kick word dealt after it carries 0.
  function automatic logic [15:0] k1_value(input int n);
    int value;
    value = (n % 5 == 2) ? -(4096 + n * 157) : 8192 + n * 157;
    return 16'(value);
  endfunction

  function automatic logic [15:0] g_value(input int n);
    return 16'(2048 + (n * 71) % 24576);
  endfunction

  function automatic logic [15:0] phi_value(input int n);
    return (n % 3 == 1) ? 16'h8000 : 16'h0000;
  endfunction

  // Rotation 0: position i of word w holds bunch 4w + i, which lane i keeps as lane bunch w.
  function automatic logic [63:0] stateless_word(input int w, input logic [47:0] data);
    logic [63:0] result;
    for (int i = 0; i < 4; i++) begin
      result[16 * i +: 16] = stateless_kick(data[12 * i +: 12], k1_value(w), g_value(w), phi_value(w));
    end
    return result;
  endfunction

  // STREAM
  // A word on every sample clock, a marker every 104 words, LEAD_WORDS words ahead of the first.
  // Each word's data is unique, so the bench knows a word by its data in the sample FIFO.
  function automatic int word_of_turn(input int serial);
    return (serial + TURN_WORDS - LEAD_WORDS) % TURN_WORDS;
  endfunction

  function automatic void make_words();
    for (int serial = 0; serial < MAX_WORDS; serial++) begin
      logic [47:0] data;
      do begin
        prng = xorshift32(prng);
        data[23:0] = prng[23:0];
        prng = xorshift32(prng);
        data[47:24] = prng[23:0];
      end while (serial_of.exists(data));
      word_data[serial] = data;
      serial_of[data] = serial;
    end
  endfunction

  always @(negedge sample_clk) begin
    if (streaming && next_serial < MAX_WORDS) begin
      sample_valid = 1'b1;
      sample_turn = word_of_turn(next_serial) == 0;
      sample_data = word_data[next_serial];
      next_serial++;
    end else begin
      sample_valid = 1'b0;
      sample_turn = 1'b0;
      sample_data = '0;
    end
  end

  // A word that the sample port takes after the release: the input register loads it at this edge.
  always @(posedge sample_clk) begin
    if (phase == RELEASED) begin
      if (sample_valid === 1'b1 && dut.sample_rst_sync_n === 1'b1) begin
        accepted_after++;
      end
      if (dut.u_sample_fifo.write === 1'b1) begin
        written_after++;
      end
    end
  end

  // WORD TRACKER
  // Each word is followed from the edge that loads it into the sample FIFO's read register, through
  // the distributor, to the edge that writes its kick word into the kick FIFO, and on to the kick
  // port. Values are those before the edge, as the flops see them. At the assertion the words in
  // flight are dropped from the queues, since the reset must lose them, so a kick FIFO write or a
  // kick word after it that finds no word dealt since the release is a kick of a word dealt before.
  always @(posedge core_clk) begin
    // kick FIFO write
    if (dut.u_kick_fifo.wr_rst_n === 1'b1 && dut.u_kick_fifo.write === 1'b1) begin
      if (dealt_q.size() == 0) begin
        tracker_fault($sformatf("kick FIFO write at core cycle %0d with no dealt word%s", core_cycles,
                                phase == BEFORE ? "" : " since the release"));
        if (phase != BEFORE) begin
          stale_kicks++;
          if (first_stale == "") begin
            first_stale = $sformatf("kick FIFO write at core cycle %0d (%0.3f ns) with no word dealt since the release",
                                    core_cycles, $realtime);
          end
        end
      end else begin
        word_t  word;
        entry_t entry;
        int     latency;
        word = dealt_q.pop_front();
        latency = int'(core_cycles - word.read_cycle) + 1;
        if (dut.u_kick_fifo.in_turn !== word.turn) begin
          tracker_fault($sformatf("kick FIFO write at core cycle %0d has marker %b, its word %0d has %b", core_cycles,
                                  dut.u_kick_fifo.in_turn, word.serial, word.turn));
        end
        if (phase == RELEASED) begin
          if (latency_words_after == 0 || latency < latency_low_after) begin
            latency_low_after = latency;
          end
          if (latency_words_after == 0 || latency > latency_high_after) begin
            latency_high_after = latency;
          end
          latency_words_after++;
          if (latency != expect_latency) begin
            latency_faults_after++;
            if (first_latency_fault_after == "") begin
              first_latency_fault_after = $sformatf("word %0d read at core cycle %0d, written at %0d: %0d core cycles",
                                                    word.serial, word.read_cycle, core_cycles, latency);
            end
          end
        end
        entry.serial = word.serial;
        entry.turn = dut.u_kick_fifo.in_turn;
        entry.data = dut.u_kick_fifo.in_data;
        entry.expected = phase == BEFORE ? stateless_word(word_of_turn(word.serial), word_data[word.serial]) : '0;
        kick_q.push_back(entry);
      end
    end

    // distributor, which takes each word in the cycle after its read
    if (dut.u_distributor.flush_n === 1'b1 && dut.u_distributor.in_valid === 1'b1) begin
      word_t word;
      bit    deal;
      bit    ready;
      if (read_q.size() == 0) begin
        tracker_fault($sformatf("the distributor takes a word at core cycle %0d that was not read", core_cycles));
        word.serial = -1;
        word.turn = dut.u_distributor.in_turn;
      end else begin
        word = read_q.pop_front();
        if (word.read_cycle != core_cycles - 1) begin
          tracker_fault($sformatf("word %0d read at core cycle %0d reaches the distributor at %0d", word.serial,
                                  word.read_cycle, core_cycles));
        end
      end
      deal = dut.u_distributor.deal === 1'b1;
      ready = dut.u_distributor.lanes_ready === 1'b1;
      if (deal) begin
        dealt_q.push_back(word);
      end
      if (phase == RELEASED) begin
        if (deal) begin
          dealt_after++;
        end else begin
          undealt_after++;
        end
        if (!resumed) begin
          if (word.turn && !ready) begin
            markers_not_ready++;
          end
          if (deal && !(word.turn && ready)) begin
            resume_fault($sformatf("word %0d (word %0d of its turn) dealt at core cycle %0d with lanes_ready %b",
                                   word.serial, word_of_turn(word.serial), core_cycles, ready));
          end
          if (word.turn && ready && !deal) begin
            resume_fault($sformatf("marker word %0d at core cycle %0d with all lanes ready is not dealt",
                                   word.serial, core_cycles));
          end
          if (deal) begin
            resumed = 1'b1;
            resume_serial = word.serial;
            resume_cycle = core_cycles;
          end
        end else if (!deal) begin
          drops_after_resume++;
          if (first_drop_after_resume == "") begin
            first_drop_after_resume = $sformatf("word %0d at core cycle %0d", word.serial, core_cycles);
          end
        end
      end
    end

    // sample FIFO read into its read register
    if (dut.u_sample_fifo.rd_rst_n === 1'b1 && dut.u_sample_fifo.empty === 1'b0) begin
      logic [48:0] stored;
      word_t       word;
      stored = dut.u_sample_fifo.storage[dut.u_sample_fifo.rd_ptr[2:0]];
      if (!serial_of.exists(stored[47:0])) begin
        tracker_fault($sformatf("sample FIFO read at core cycle %0d of data %h that was never sent", core_cycles,
                                stored[47:0]));
        word.serial = -1;
      end else begin
        word.serial = serial_of[stored[47:0]];
      end
      word.turn = stored[48];
      word.read_time = $realtime;
      word.read_cycle = core_cycles;
      read_q.push_back(word);
      if (phase == RELEASED) begin
        reads_after++;
      end
    end

    if (phase == RELEASED && ready_cycle < 0 && dut.lanes_ready === 1'b1) begin
      ready_cycle = core_cycles;
    end
  end

  function automatic void resume_fault(input string message);
    resume_faults++;
    if (first_resume_fault == "") begin
      first_resume_fault = message;
    end
  endfunction

  // KICK PORT
  // Outputs are read on the falling edge, half a period away from the edge that launches them.
  always @(negedge sample_clk) begin
    if (kick_valid === 1'b1) begin
      entry_t entry;
      bit     found;
      found = kick_q.size() > 0;
      if (found) begin
        entry = kick_q.pop_front();
      end
      if (phase == BEFORE) begin
        kicks_before++;
        last_kick_cycle = sample_cycles;
        if (kick_data != '0) begin
          kicks_before_nonzero++;
        end
        if (!found) begin
          tracker_fault($sformatf("kick word at sample cycle %0d with no kick FIFO write", sample_cycles));
        end else if (kick_turn !== entry.turn || kick_data !== entry.data || kick_data !== entry.expected) begin
          kick_data_faults_before++;
          if (first_kick_data_fault_before == "") begin
            first_kick_data_fault_before = $sformatf(
                "kick word at sample cycle %0d is %b %h, its word %0d was written as %b %h and should carry %h",
                sample_cycles, kick_turn, kick_data, entry.serial, entry.turn, entry.data, entry.expected);
          end
        end
      end else begin
        if (!first_kick_after_seen) begin
          first_kick_after_seen = 1'b1;
          first_kick_after_turn = kick_turn;
        end
        if (kick_data !== '0) begin
          kicks_after_nonzero++;
        end
        if (!found) begin
          stale_kicks++;
          if (first_stale == "") begin
            first_stale = $sformatf("kick word %b %h at sample cycle %0d (%0.3f ns), %s the release, with no word dealt since it",
                                    kick_turn, kick_data, sample_cycles, $realtime, phase == ASSERTED ? "before" : "after");
          end
        end else begin
          kicks_after++;
          if (kick_turn !== entry.turn || kick_data !== entry.data || kick_data !== entry.expected) begin
            kick_faults_after++;
            if (first_kick_fault_after == "") begin
              first_kick_fault_after = $sformatf(
                  "kick word at sample cycle %0d is %b %h, its word %0d was written as %b %h and should carry %h",
                  sample_cycles, kick_turn, kick_data, entry.serial, entry.turn, entry.data, entry.expected);
            end
          end
        end
      end
    end
  end

  // UNKNOWN OUTPUTS
  // From the release on, every control output is sampled at every rising edge of each clock,
  // kick_data while kick_valid is 1 and reg_rdata while reg_ack is 1 after a read.
  task automatic check_known(input string clock_name, input longint cycle);
    string unknown;
    unknown = "";
    if ($isunknown(kick_valid)) unknown = {unknown, $sformatf(" kick_valid=%b", kick_valid)};
    if ($isunknown(kick_turn)) unknown = {unknown, $sformatf(" kick_turn=%b", kick_turn)};
    if ($isunknown(reg_ack)) unknown = {unknown, $sformatf(" reg_ack=%b", reg_ack)};
    if ($isunknown(scan_out)) unknown = {unknown, $sformatf(" scan_out=%h", scan_out)};
    if (kick_valid === 1'b1 && $isunknown(kick_data)) unknown = {unknown, $sformatf(" kick_data=%h", kick_data)};
    if (reg_ack === 1'b1 && access_is_read && $isunknown(reg_rdata)) begin
      unknown = {unknown, $sformatf(" reg_rdata=%h", reg_rdata)};
    end
    samples_checked++;
    if (unknown != "") begin
      unknown_count++;
      if (first_unknown == "") begin
        first_unknown = $sformatf("%s cycle %0d (%0.3f ns):%s", clock_name, cycle, $realtime, unknown);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (phase == RELEASED) begin
      check_known("core", core_cycles);
    end
  end

  always @(posedge sample_clk) begin
    if (phase == RELEASED) begin
      check_known("sample", sample_cycles);
    end
  end

  always @(posedge reg_clk) begin
    if (phase == RELEASED) begin
      check_known("register", reg_cycles);
    end
  end

  // SYNCHRONIZER RELEASE
  // The core edges after the release are counted, and each synchronizer output is read on the
  // falling edge, after the rising edge that released it.
  always @(posedge core_clk) begin
    if (phase == RELEASED) begin
      core_edges_after++;
    end
  end

  always @(negedge core_clk) begin
    if (phase == RELEASED) begin
      if (core_sync_edge < 0 && dut.core_rst_sync_n === 1'b1) begin
        core_sync_edge = core_edges_after;
      end
      if (flush_sync_edge < 0 && dut.flush_core_n === 1'b1) begin
        flush_sync_edge = core_edges_after;
      end
    end
  end

  // REGISTER PORT
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int cycles;
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    access_is_read = !write;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles <= ACCESS_LIMIT);
    if (reg_ack !== 1'b1) begin
      access_failed = 1'b1;
      $display("BENCH ERROR no reg_ack for the access to %h", address);
    end
    result = reg_rdata;
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles <= ACCESS_LIMIT);
    if (reg_ack !== 1'b0) begin
      access_failed = 1'b1;
      $display("BENCH ERROR reg_ack stays high after the access to %h", address);
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic wait_ready(output longint ready_reg_cycle);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < READY_POLLS && !access_failed);
    ready_reg_cycle = status[0] === 1'b1 ? reg_cycles : -1;
  endtask

  task automatic configure();
    logic [31:0] id;
    reg_write({4'h8, COEF_A}, 32'h0);
    reg_write({4'h8, COEF_B}, 32'h0);
    reg_write({4'h8, WIDE_HI}, 32'h0);
    reg_write({4'h8, GAIN_FREEZE}, 32'h1);
    for (int word = 0; word < 13; word++) begin
      reg_write(ADDR_FILL_MASK + 16'(word), 32'hFFFF_FFFF);
    end
    for (int n = 0; n < TURN_WORDS; n++) begin
      reg_write({4'h8, GAIN_BASE + 12'(n)}, {16'h0000, k1_value(n)});
      reg_write({4'h8, KPARAM_BASE + 12'(2 * n)}, {phi_value(n), g_value(n)});
    end
    // A read leaves a known value on reg_rdata, which it keeps through the reset.
    reg_read(ADDR_ID, id);
  endtask

  // RESULTS
  task automatic check(input bit passed, input string name, input string detail);
    $display("CHECK %s %s: %s", passed ? "PASS" : "FAIL", name, detail);
    if (!passed) begin
      failed_checks++;
    end
  endtask

  function automatic string order_text(input order_t value);
    case (value)
      ORDER_CORE_FIRST: return "core first";
      ORDER_FLUSH_FIRST: return "flush first";
      default: return "together";
    endcase
  endfunction

  // RUN
  initial begin
    longint ignored_cycle;
    int     reset_serial;
    int     stop_serial;
    int     spread_core;
    int     spread_flush;

    wait (core_half > 0.0);
    make_words();
    fork
      begin
        #(WATCHDOG);
        $display("CHECK FAIL watchdog: the run did not end within %0.0f ns", WATCHDOG);
        $finish;
      end
    join_none

    // POWER-ON RESET, SWEEP AND CONFIGURATION
    wait_until(clear_of_edges(POWER_ON));
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_ready(ignored_cycle);
    configure();
    if (access_failed || ignored_cycle < 0) begin
      check(1'b0, "set-up", "the lanes did not become ready or an access was not acknowledged");
      $finish;
    end

    // STREAM BEFORE THE RESET
    reset_serial = LEAD_WORDS + TURNS_BEFORE * TURN_WORDS + RESET_WORD;
    streaming = 1'b1;
    wait (next_serial == reset_serial + 1);

    // MID-STREAM ASSERTION
    // The word of serial reset_serial has just been driven. The words in flight in the core and in
    // the kick FIFO are dropped from the tracker's queues: the reset must lose them.
    wait_until(clear_of_edges($realtime + EDGE_CLEARANCE));
    lost_in_core = read_q.size() + dealt_q.size();
    lost_in_kick_fifo = kick_q.size();
    dealing_at_assertion = dut.u_distributor.dealing === 1'b1;
    assert_sample_cycle = sample_cycles;
    read_q.delete();
    dealt_q.delete();
    kick_q.delete();
    phase = ASSERTED;
    core_rst_n = 1'b0;
    assert_time = $realtime;
    $display("[%0.3f ns] core_rst_n asserted after word %0d (word %0d of its turn), core cycle %0d", assert_time,
             reset_serial, word_of_turn(reset_serial), core_cycles);
    wait_until(clear_of_edges(assert_time + CORE_RESET_MIN));

    // RELEASE WITH A SPREAD
    // In silicon the release reaches both synchronizers asynchronously, and the first stage of one of
    // them can meet it inside its recovery window at the first core edge and resolve to 0. That
    // synchronizer then leaves reset one core cycle after the other. RTL simulation has no such
    // window, so the late synchronizer's first stage (stage1 of bbf_reset_sync) is forced to 0 from
    // the release across the first core edge and released after it, when it keeps 0 until the
    // second edge loads 1. Its output rises at the third core edge after the release, the other's at
    // the second.
    case (order)
      ORDER_CORE_FIRST: force dut.u_flush_reset.stage1 = 1'b0;
      ORDER_FLUSH_FIRST: force dut.u_core_reset.stage1 = 1'b0;
      default: ;
    endcase
    core_rst_n = 1'b1;
    release_time = $realtime;
    release_core_cycle = core_cycles;
    phase = RELEASED;
    $display("[%0.3f ns] core_rst_n released, core cycle %0d, order %s", release_time, core_cycles, order_text(order));
    @(posedge core_clk);
    #(EDGE_CLEARANCE);
    case (order)
      ORDER_CORE_FIRST: release dut.u_flush_reset.stage1;
      ORDER_FLUSH_FIRST: release dut.u_core_reset.stage1;
      default: ;
    endcase

    // READY AND DEALING AFTER THE RELEASE
    wait_ready(status_ready_reg_cycle);
    stop_serial = next_serial + RESUME_WORDS;
    wait ((resumed && dealt_after >= TURNS_AFTER * TURN_WORDS) || next_serial >= stop_serial
          || next_serial >= MAX_WORDS);
    streaming = 1'b0;
    repeat (DRAIN_CYCLES) begin
      @(posedge sample_clk);
    end
    reg_read(ADDR_DROP_COUNT, drop_count_read);
    reg_read(ADDR_MARKER_ERRORS, marker_errors_read);

    // CHECKS
    $display("RUN period %0.3f ns, order %s, core_rst_n low from %0.3f to %0.3f ns", core_period, order_text(order),
             assert_time, release_time);

    spread_core = order == ORDER_FLUSH_FIRST ? 3 : 2;
    spread_flush = order == ORDER_CORE_FIRST ? 3 : 2;
    check(core_sync_edge == spread_core && flush_sync_edge == spread_flush, "spread",
          $sformatf("core synchronizer released at core edge %0d after the release, flush synchronizer at %0d (wanted %0d and %0d, %s)",
                    core_sync_edge, flush_sync_edge, spread_core, spread_flush, order_text(order)));

    check(dealing_at_assertion && lost_in_core >= MIN_IN_FLIGHT && kicks_before > 0
          && assert_sample_cycle - last_kick_cycle <= KICK_RECENT && kick_data_faults_before == 0
          && kicks_before_nonzero > 0,
          "mid-stream",
          $sformatf({"distributor dealing %b, %0d words in the core and %0d in the kick FIFO at the assertion, ",
                     "last kick %0d sample cycles before it; %0d kick words before the reset, %0d of them not 0, ",
                     "%0d of them not the stateless kicks of their words (first: %s)"},
                    dealing_at_assertion, lost_in_core, lost_in_kick_fifo, assert_sample_cycle - last_kick_cycle,
                    kicks_before, kicks_before_nonzero, kick_data_faults_before,
                    first_kick_data_fault_before == "" ? "none" : first_kick_data_fault_before));

    check(stale_kicks == 0 && kicks_after_nonzero == 0 && kick_faults_after == 0 && first_kick_after_seen
          && first_kick_after_turn === 1'b1,
          "no stale kick",
          $sformatf({"%0d kick words after the assertion with no word dealt since the release (first: %s), ",
                     "%0d not 0 although the reset cleared the fill mask, %0d that differ from their kick FIFO ",
                     "write (%s); the first kick word after the reset %s"},
                    stale_kicks, first_stale == "" ? "none" : first_stale, kicks_after_nonzero, kick_faults_after,
                    first_kick_fault_after == "" ? "none" : first_kick_fault_after,
                    !first_kick_after_seen ? "never came" : first_kick_after_turn === 1'b1 ? "carries the marker"
                    : "carries no marker"));

    check(resumed && resume_faults == 0 && markers_not_ready > 0 && drops_after_resume == 0
          && marker_errors_read === 32'd0 && status_ready_reg_cycle >= 0,
          "dealing resumes",
          $sformatf({"all lanes ready at core cycle %0d (%0d after the release), dealing resumed at core cycle %0d ",
                     "with marker word %0d after %0d markers met lanes not ready; %0d faults (%s); %0d words not dealt ",
                     "after that (%s); MARKER_ERRORS %0d; STATUS read ready at reg_clk cycle %0d"},
                    ready_cycle, ready_cycle - release_core_cycle, resume_cycle, resume_serial, markers_not_ready,
                    resume_faults, first_resume_fault == "" ? "none" : first_resume_fault, drops_after_resume,
                    first_drop_after_resume == "" ? "none" : first_drop_after_resume, marker_errors_read,
                    status_ready_reg_cycle));

    check(latency_words_after >= TURNS_AFTER * TURN_WORDS && latency_faults_after == 0
          && latency_low_after == expect_latency && latency_high_after == expect_latency,
          "latency",
          $sformatf("%0d words after the release, %0d to %0d core cycles, expected %0d (%0d faults, first: %s)",
                    latency_words_after, latency_low_after, latency_high_after, expect_latency, latency_faults_after,
                    first_latency_fault_after == "" ? "none" : first_latency_fault_after));

    check(accepted_after == written_after && written_after == reads_after && reads_after == dealt_after + undealt_after
          && drop_count_read === 32'(undealt_after) && dealt_q.size() == 0 && read_q.size() == 0
          && kick_q.size() == 0 && kicks_after == dealt_after && bbf_tb.failures == 0,
          "no word dropped",
          $sformatf({"after the release %0d words taken at the sample port, %0d written into the sample FIFO, ",
                     "%0d read by the core, %0d dealt and %0d not dealt, DROP_COUNT %0d; %0d kick words at the port; ",
                     "%0d dealt and %0d written words left in the core; %0d drop-checker failures"},
                    accepted_after, written_after, reads_after, dealt_after, undealt_after, drop_count_read,
                    kicks_after, dealt_q.size() + read_q.size(), kick_q.size(), bbf_tb.failures));

    check(unknown_count == 0 && samples_checked > 0,
          "known outputs",
          $sformatf("%0d of %0d clock edges after the release with an unknown output (first: %s)", unknown_count,
                    samples_checked, first_unknown == "" ? "none" : first_unknown));

    check(tracker_faults == 0, "word tracker",
          $sformatf("%0d words followed from the sample FIFO to the kick port, %0d faults (first: %s)",
                    kicks_before + kicks_after, tracker_faults, first_tracker_fault == "" ? "none" : first_tracker_fault));

    check(!access_failed, "register port", access_failed ? "an access was not acknowledged" : "every access acknowledged");

    $display("BENCH DONE %0d failed checks", failed_checks);
    $finish;
  end

endmodule
