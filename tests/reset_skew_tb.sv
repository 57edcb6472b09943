// Flush and core reset whose arrival at groups of flops is skewed within one core cycle.
`timescale 1ns/1ps

// The script defines FLUSH_NET, FIFO_FLUSH_PORT, CAPTURE_RESET_NET and REGS_CAPTURE_PORT from the
// top's connections: the nets on the distributor's flush input and the capture's reset input, and
// the ports of the sample FIFO and the register decoder that those nets reach.

module reset_skew_tb;

  import bbf_tb_pkg::xorshift32;

  // CLOCKS AND LENGTHS
  // The clocks are those of the stream bench, with the core period from +period_ns. Each reset is
  // held a little over its minimum length ("Antares-BBF specification", section "Minimum lengths").
  localparam realtime SAMPLE_HALF = 4.003;
  localparam realtime REG_HALF = 20.0;
  localparam realtime CORE_PHASE = 0.413;
  localparam realtime SAMPLE_PHASE = 1.271;
  localparam realtime REG_PHASE = 2.937;
  localparam realtime POWER_ON = 300.0;
  localparam realtime SAMPLE_RESET_LENGTH = 40.0;
  localparam realtime CORE_RESET_LENGTH = 160.0;
  localparam realtime EDGE_CLEARANCE = 0.15;
  localparam realtime LOOK = 0.05;               // after a core edge, where its flops have settled
  localparam realtime WATCHDOG = 2000000.0;      // 2 ms

  localparam int TURN_WORDS = 104;
  localparam int LEAD_WORDS = 20;                // words ahead of the first marker
  localparam int SETTLE_TURNS = 1;               // dealt turns between a resume and the next pulse
  localparam int WORD_POSITION = 40;             // a word pulse lands after this word of its turn
  localparam int LANDING_LIMIT = 4000;           // core cycles to find the landing of a pulse
  localparam int RESUME_LIMIT = 2000;            // core cycles to resume dealing after a pulse
  localparam int FILL_ENTRIES = 4;               // entries written before the one in flight
  localparam int FILL_LIMIT = 8000;              // core cycles to reach the entry in flight
  localparam int ACCESS_LIMIT = 2000;            // reg_clk cycles
  localparam int READY_POLLS = 400;
  localparam int CAPTURE_BUNCH = 150;
  localparam logic [5:0] QUIET_DONE = 6'd47;

  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_MARKER_ERRORS = 16'h0004;
  localparam logic [15:0] ADDR_CAPTURE_BUNCH = 16'h0005;
  localparam logic [15:0] ADDR_CAPTURE_CTRL = 16'h0006;

  typedef enum int {
    SKEW_NONE,
    SKEW_OUT_VALID_LATE,                         // distributor first, sample FIFO read side late
    SKEW_DEALING_LATE,                           // sample FIFO read side first, distributor late
    SKEW_SYNCED_LATE,                            // position and rotation first, the rest late
    SKEW_ENABLE_LATE,                            // capture address flops first, enables late
    SKEW_ADDRESS_LATE                            // capture enable flops first, address late
  } skew_t;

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

  // BENCH STATE
  string   part;
  string   skew_name;
  skew_t   skew;
  real     skew_fraction;
  int      phases;
  realtime core_half;
  realtime core_period;
  realtime skew_delay;
  realtime last_core_edge = 0.0;
  longint  core_cycles = 0;
  longint  sample_cycles = 0;
  longint  reg_cycles = 0;
  int      failed_checks = 0;
  bit      access_is_read = 1'b0;
  bit      access_failed = 1'b0;

  // stream
  bit          streaming = 1'b0;
  int          next_serial = 0;
  logic [31:0] prng = 32'h1234_5678;

  // flush pulses
  bit     pulse_open = 1'b0;
  bit     flush_down = 1'b0;
  bit     flush_back = 1'b0;
  longint pulse_cycle;
  longint last_deal_cycle = -1;
  longint pulse_last_deal;
  longint resume_cycle;
  longint quiet_full_cycle;
  realtime flush_fall_offset;

  // core resets
  realtime capture_fall_offset;
  logic [31:0] before0 [256];
  logic [31:0] before1 [256];

  // CLOCKS
  initial begin
    real   period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "no +period_ns= for the core clock");
    end
    if (!$value$plusargs("part=%s", part) || !(part == "flush" || part == "capture")) begin
      $fatal(1, "no +part= (flush or capture)");
    end
    if (!$value$plusargs("skew=%s", skew_name)) begin
      $fatal(1, "no +skew=");
    end
    case (skew_name)
      "none": skew = SKEW_NONE;
      "out_valid_late": skew = SKEW_OUT_VALID_LATE;
      "dealing_late": skew = SKEW_DEALING_LATE;
      "synced_late": skew = SKEW_SYNCED_LATE;
      "enable_late": skew = SKEW_ENABLE_LATE;
      "address_late": skew = SKEW_ADDRESS_LATE;
      default: $fatal(1, "+skew=%s is not a known skew", skew_name);
    endcase
    if ((part == "flush") != (skew inside {SKEW_NONE, SKEW_OUT_VALID_LATE, SKEW_DEALING_LATE, SKEW_SYNCED_LATE})
        && skew != SKEW_NONE) begin
      $fatal(1, "+skew=%s does not apply to the %s part", skew_name, part);
    end
    if (!$value$plusargs("skew_fraction=%f", skew_fraction)) begin
      skew_fraction = 0.5;
    end
    if (!$value$plusargs("phases=%d", phases)) begin
      phases = 12;
    end
    core_half = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    core_period = 2.0 * core_half;
    skew_delay = $rtoi(skew_fraction * core_period * 1000.0 + 0.5) / 1000.0;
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

  // A cycle number is the count of rising edges before the one it names.
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    last_core_edge = $realtime;
  end

  always @(posedge sample_clk) begin
    sample_cycles <= sample_cycles + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycles <= reg_cycles + 1;
  end

  // SAMPLE WRITE STOP
  // The sample FIFO takes the port at every sample edge but from the second sample edge after
  // sample_rst_n falls to the second after it rises, the release of its write stop ("Antares-BBF
  // specification", section "Resets"). During the flush part the bench keeps that expectation, two sample edges of
  // sample_rst_n, and compares the FIFO's input register with it after every sample edge. It also
  // counts the edges that give the comparison teeth: a word taken while sample_rst_n is low, and a
  // word offered and not taken.
  logic  write_stage1 = 1'b0;
  logic  write_stage2 = 1'b0;
  bit    write_watch = 1'b0;
  int    write_checked = 0;
  int    write_kept = 0;
  int    write_stopped = 0;
  int    write_faults = 0;
  string write_first = "";

  always @(posedge sample_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_stage1 <= 1'b0;
      write_stage2 <= 1'b0;
    end else begin
      write_stage1 <= sample_rst_n;
      write_stage2 <= write_stage1;
    end
  end

  // The input register takes the port at an edge where the write stop was high before the edge and
  // stays high after it: a stop that falls clears it at once, and one that rises at an edge lets
  // it take the port from the next edge.
  always @(posedge sample_clk) begin
    logic offered;
    logic reset_low;
    logic open_before;
    logic expected;
    offered = sample_valid;
    reset_low = !sample_rst_n;
    open_before = write_stage2;
    #(LOOK);
    if (write_watch) begin
      expected = open_before && write_stage2 && offered;
      write_checked++;
      if (dut.u_sample_fifo.in_valid_q !== expected) begin
        write_faults++;
        if (write_first == "") begin
          write_first = $sformatf("sample cycle %0d (%0.3f ns): the FIFO's input register is %b, expected %b",
                                  sample_cycles, $realtime, dut.u_sample_fifo.in_valid_q, expected);
        end
      end
      write_kept += reset_low && expected;
      write_stopped += offered && !expected;
    end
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

  function automatic bit clear(input realtime when);
    return edge_distance(when, CORE_PHASE, core_half) >= EDGE_CLEARANCE
           && edge_distance(when, SAMPLE_PHASE, SAMPLE_HALF) >= EDGE_CLEARANCE
           && edge_distance(when, REG_PHASE, REG_HALF) >= EDGE_CLEARANCE;
  endfunction

  function automatic realtime clear_of_edges(input realtime when);
    for (int step = 0; step < 200 && !clear(when); step++) begin
      when += 0.05;
    end
    return when;
  endfunction

  // Phase k of the sweep lies (k + 1/2) / phases of a core cycle after the edge.
  function automatic realtime phase_offset(input int k);
    return $rtoi((k + 0.5) * core_period / phases * 1000.0 + 0.5) / 1000.0;
  endfunction

  // STREAM
  // A word on every sample clock, a marker every 104 words, each word with random data.
  function automatic bit is_marker(input int serial);
    return serial >= LEAD_WORDS && (serial - LEAD_WORDS) % TURN_WORDS == 0;
  endfunction

  always @(negedge sample_clk) begin
    if (streaming) begin
      prng = xorshift32(prng);
      sample_data[23:0] = prng[23:0];
      prng = xorshift32(prng);
      sample_data[47:24] = prng[23:0];
      sample_valid = 1'b1;
      sample_turn = is_marker(next_serial);
      next_serial++;
    end else begin
      sample_valid = 1'b0;
      sample_turn = 1'b0;
      sample_data = '0;
    end
  end

  // SKEWED ARRIVAL
  // Each reset net has a copy that follows it skew_delay later. The late group of flops takes the
  // copy through a forced input port. The early group takes the net itself, or where it shares a
  // block with the late group, its flops are forced to their reset values as the net falls and let
  // go once the copy has reached them.
  logic flush_late = 1'b1;
  logic capture_late = 1'b1;
  bit   skew_on = 1'b0;

  always @(dut.`FLUSH_NET) begin
    flush_late <= #(skew_delay) dut.`FLUSH_NET;
  end

  always @(dut.`CAPTURE_RESET_NET) begin
    capture_late <= #(skew_delay) dut.`CAPTURE_RESET_NET;
  end

  task automatic apply_skew();
    case (skew)
      SKEW_OUT_VALID_LATE: force dut.u_sample_fifo.`FIFO_FLUSH_PORT = flush_late;
      SKEW_DEALING_LATE: force dut.u_distributor.flush_n = flush_late;
      SKEW_SYNCED_LATE: begin
        force dut.u_sample_fifo.`FIFO_FLUSH_PORT = flush_late;
        force dut.u_distributor.flush_n = flush_late;
      end
      SKEW_ENABLE_LATE, SKEW_ADDRESS_LATE: begin
        force dut.u_capture.rst_n = capture_late;
        force dut.u_regs.`REGS_CAPTURE_PORT = capture_late;
      end
      default: ;
    endcase
    skew_on = 1'b1;
  endtask

  always @(negedge dut.`FLUSH_NET) begin
    flush_fall_offset = $realtime - last_core_edge;
    if (skew_on && skew == SKEW_SYNCED_LATE) begin
      force dut.u_distributor.position = '0;
      force dut.u_distributor.rotation = '0;
    end
  end

  always @(negedge flush_late) begin
    if (skew_on && skew == SKEW_SYNCED_LATE) begin
      release dut.u_distributor.position;
      release dut.u_distributor.rotation;
    end
  end

  always @(negedge dut.`CAPTURE_RESET_NET) begin
    capture_fall_offset = $realtime - last_core_edge;
    if (skew_on && skew == SKEW_ENABLE_LATE) begin
      force dut.u_capture.write_index = '0;
      force dut.u_capture.active_buffer = 1'b0;
    end
    if (skew_on && skew == SKEW_ADDRESS_LATE) begin
      force dut.u_capture.pending = 1'b0;
      force dut.u_regs.capture_enable = 1'b0;
      force dut.u_regs.capture_restart = 1'b0;
    end
  end

  always @(negedge capture_late) begin
    if (skew_on && skew == SKEW_ENABLE_LATE) begin
      release dut.u_capture.write_index;
      release dut.u_capture.active_buffer;
    end
    if (skew_on && skew == SKEW_ADDRESS_LATE) begin
      release dut.u_capture.pending;
      release dut.u_regs.capture_enable;
      release dut.u_regs.capture_restart;
    end
  end

  // DEALING AND QUIET COUNT
  // Values before the edge, as the flops see them.
  always @(posedge core_clk) begin
    if (dut.u_distributor.deal === 1'b1) begin
      if (pulse_open && flush_back && resume_cycle < 0) begin
        resume_cycle = core_cycles;
        pulse_last_deal = last_deal_cycle;
      end
      last_deal_cycle = core_cycles;
    end
    if (pulse_open && flush_down && quiet_full_cycle < 0 && dut.u_distributor.quiet_count === QUIET_DONE) begin
      quiet_full_cycle = core_cycles;
    end
  end

  always @(negedge dut.`FLUSH_NET) begin
    if (pulse_open) begin
      flush_down = 1'b1;
    end
  end

  always @(posedge dut.`FLUSH_NET) begin
    if (pulse_open && flush_down) begin
      flush_back = 1'b1;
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

  task automatic wait_ready(output bit ready);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < READY_POLLS && !access_failed);
    ready = status[0] === 1'b1;
  endtask

  // RESULTS
  task automatic check(input bit passed, input string name, input string detail);
    $display("CHECK %s %s: %s", passed ? "PASS" : "FAIL", name, detail);
    if (!passed) begin
      failed_checks++;
    end
  endtask

  // Waits for a core edge after which the condition holds and the time at the given offset from
  // that edge is clear of every clock edge. Returns that time, or 0 after the limit.
  task automatic wait_landing(input realtime offset, input bit on_marker, input int limit, output realtime when);
    when = 0.0;
    for (int cycle = 0; cycle < limit; cycle++) begin
      realtime edge_time;
      @(posedge core_clk);
      edge_time = $realtime;
      #(LOOK);
      if (dut.u_distributor.dealing === 1'b1 && dut.u_sample_fifo.out_valid === 1'b1
          && dut.u_sample_fifo.out_turn === on_marker
          && (on_marker || dut.u_distributor.position >= WORD_POSITION) && clear(edge_time + offset)) begin
        when = edge_time + offset;
        return;
      end
    end
  endtask

  task automatic wait_dealt_turns(input int turns, input int limit, output bit dealt);
    int markers;
    markers = 0;
    dealt = 1'b0;
    for (int cycle = 0; cycle < limit && markers < turns; cycle++) begin
      @(posedge core_clk);
      if (dut.u_distributor.deal === 1'b1 && dut.u_distributor.in_turn === 1'b1) begin
        markers++;
      end
    end
    dealt = markers >= turns;
  endtask

  // FLUSH PART
  // Pulses of sample_rst_n while words are dealt, one on a word in mid-turn and one on a marker at
  // each phase. For each, a PULSE line gives the changes of DROP_COUNT and MARKER_ERRORS and, in
  // core cycles from the pulse, the last deal before it, the first cycle with a full quiet count
  // and the resume. The script compares them with the run without skew.
  task automatic flush_part();
    int pulses_landed;
    int pulses_resumed;
    int pulses;
    pulses_landed = 0;
    pulses_resumed = 0;
    pulses = 0;
    write_watch = 1'b1;
    for (int k = 0; k < phases; k++) begin
      for (int landing = 0; landing < 2; landing++) begin
        logic [31:0] drops_before;
        logic [31:0] drops_after;
        logic [31:0] errors_before;
        logic [31:0] errors_after;
        realtime     when;
        bit          dealt;
        bit          resumed;

        wait_dealt_turns(SETTLE_TURNS, RESUME_LIMIT, dealt);
        reg_read(ADDR_DROP_COUNT, drops_before);
        reg_read(ADDR_MARKER_ERRORS, errors_before);
        wait_landing(phase_offset(k), landing == 1, LANDING_LIMIT, when);
        pulses++;
        if (when == 0.0) begin
          $display("PULSE %0d phase %0d/%0d %s: no landing found", pulses - 1, k, phases,
                   landing ? "marker" : "word");
          continue;
        end
        pulses_landed++;
        wait_until(when);

        pulse_cycle = core_cycles;
        resume_cycle = -1;
        quiet_full_cycle = -1;
        pulse_last_deal = -1;
        flush_down = 1'b0;
        flush_back = 1'b0;
        pulse_open = 1'b1;
        sample_rst_n = 1'b0;
        wait_until(clear_of_edges(when + SAMPLE_RESET_LENGTH));
        sample_rst_n = 1'b1;

        resumed = 1'b0;
        for (int cycle = 0; cycle < RESUME_LIMIT && !resumed; cycle++) begin
          @(posedge core_clk);
          #(LOOK);
          resumed = resume_cycle >= 0;
        end
        pulse_open = 1'b0;
        pulses_resumed += resumed;
        wait_dealt_turns(SETTLE_TURNS, RESUME_LIMIT, dealt);
        reg_read(ADDR_DROP_COUNT, drops_after);
        reg_read(ADDR_MARKER_ERRORS, errors_after);

        $display("%s", $sformatf({"PULSE %0d phase %0d/%0d %s: sample_rst_n falls %0.3f ns after core edge %0d, the flush net ",
                  "%0.3f ns after a core edge; DROP_COUNT %0d MARKER_ERRORS %0d LAST_DEAL %0d QUIET_FULL %0d ",
                  "RESUME %0d"},
                 pulses - 1, k, phases, landing ? "marker" : "word", phase_offset(k), pulse_cycle - 1,
                 flush_fall_offset, 32'(drops_after - drops_before), 32'(errors_after - errors_before),
                 pulse_last_deal < 0 ? -1 : pulse_last_deal - pulse_cycle,
                 quiet_full_cycle < 0 ? -1 : quiet_full_cycle - pulse_cycle,
                 resumed ? resume_cycle - pulse_cycle : -1));
      end
    end
    check(pulses_landed == pulses && pulses == 2 * phases, "landing",
          $sformatf("%0d of %0d pulses landed on a dealt word or marker at their phase", pulses_landed, 2 * phases));
    check(pulses_resumed == pulses_landed && pulses_landed > 0, "resume",
          $sformatf("dealing resumed after %0d of %0d pulses", pulses_resumed, pulses_landed));
    write_watch = 1'b0;
    check(write_faults == 0 && write_kept > 0 && write_stopped > 0, "write stop",
          $sformatf("%0d sample edges compared, %0d differ%s; %0d words taken with sample_rst_n low, %0d offered and not taken",
                    write_checked, write_faults, write_first == "" ? "" : {" (first: ", write_first, ")"},
                    write_kept, write_stopped));
  endtask

  // CORE-RESET PART
  // Single captures of one bunch, each stopped by core_rst_n in the cycle before the edge that
  // writes entry FILL_ENTRIES. At the assertion the bench copies both buffers, and after the
  // release it compares them: every entry must hold what it held, except the entry in flight,
  // which may also hold its new word. The first resets interrupt fills of buffer 0, one for each
  // phase. The last one follows a complete fill of buffer 0 and interrupts the fill of buffer 1.
  task automatic capture_start(output bit ready);
    wait_ready(ready);
    reg_write(ADDR_CAPTURE_BUNCH, CAPTURE_BUNCH);
    reg_write(ADDR_CAPTURE_CTRL, 32'h3);
  endtask

  function automatic logic [31:0] entry(input bit buffer, input int index);
    return buffer ? dut.u_capture.u_capture1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index]
                  : dut.u_capture.u_capture0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[index];
  endfunction

  task automatic capture_reset(input int number, input int k, input bit buffer, output bit landed, output bit sound,
                               output int changed);
    realtime     when;
    realtime     edge_time;
    bit          flight_buffer;
    int          flight_index;
    logic [31:0] flight_data;
    int          unknown_fill;
    int          written;
    string       first_change;
    bit          ready;

    landed = 1'b0;
    when = 0.0;
    for (int cycle = 0; cycle < FILL_LIMIT && when == 0.0; cycle++) begin
      @(posedge core_clk);
      edge_time = $realtime;
      #(LOOK);
      if (dut.u_capture.pending === 1'b1 && dut.u_capture.enable === 1'b1 && dut.u_capture.restart === 1'b0
          && dut.u_capture.active_buffer === buffer && dut.u_capture.write_index >= FILL_ENTRIES
          && clear(edge_time + phase_offset(k))) begin
        when = edge_time + phase_offset(k);
      end
    end
    if (when == 0.0) begin
      $display("RESET %0d phase %0d/%0d buffer %0d: no write of entry %0d or later found", number, k, phases, buffer,
               FILL_ENTRIES);
      sound = 1'b0;
      changed = 0;
      return;
    end
    landed = 1'b1;
    wait_until(when);

    for (int index = 0; index < 256; index++) begin
      before0[index] = entry(1'b0, index);
      before1[index] = entry(1'b1, index);
    end
    flight_buffer = dut.u_capture.active_buffer;
    flight_index = dut.u_capture.write_index;
    flight_data = dut.u_capture.pending_data;
    unknown_fill = 0;
    for (int index = 0; index < flight_index; index++) begin
      unknown_fill += $isunknown(entry(flight_buffer, index));
    end
    // A write that a skew sends to entry 0 of buffer 0 shows only if its word differs from the entry.
    sound = unknown_fill == 0 && !$isunknown(flight_data) && flight_data !== before0[0];

    core_rst_n = 1'b0;
    wait_until(clear_of_edges(when + CORE_RESET_LENGTH));
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    #(LOOK);

    changed = 0;
    written = 0;
    first_change = "none";
    for (int b = 0; b < 2; b++) begin
      for (int index = 0; index < 256; index++) begin
        logic [31:0] was;
        logic [31:0] now;
        bit          in_flight;
        was = b ? before1[index] : before0[index];
        now = entry(1'(b), index);
        in_flight = b == flight_buffer && index == flight_index;
        if (in_flight && now === flight_data && was !== flight_data) begin
          written = 1;
        end else if (now !== was) begin
          changed++;
          if (first_change == "none") begin
            first_change = $sformatf("buffer %0d entry %0d was %h and reads %h", b, index, was, now);
          end
        end
      end
    end

    $display("%s", $sformatf({"RESET %0d phase %0d/%0d buffer %0d entry %0d: core_rst_n falls %0.3f ns after core edge %0d, the ",
              "capture's reset %0.3f ns after a core edge; FILL %0d UNKNOWN %0d SOUND %0d IN_FLIGHT %s CHANGED %0d ",
              "(first: %s)"},
             number, k, phases, flight_buffer, flight_index, phase_offset(k), core_cycles - 1, capture_fall_offset,
             flight_index, unknown_fill, sound, written ? "written" : "kept", changed, first_change));

    capture_start(ready);
    if (!ready) begin
      sound = 1'b0;
    end
  endtask

  task automatic capture_part();
    bit ready;
    bit landed;
    bit sound;
    int changed;
    int resets;
    int resets_landed;
    int resets_sound;
    int resets_intact;
    int full;
    logic [31:0] status;

    resets = 0;
    resets_landed = 0;
    resets_sound = 0;
    resets_intact = 0;
    capture_start(ready);
    for (int k = 0; k < phases; k++) begin
      capture_reset(resets, k, 1'b0, landed, sound, changed);
      resets++;
      resets_landed += landed;
      resets_sound += landed && sound;
      resets_intact += landed && changed == 0;
    end

    // A single capture that completes buffer 0 makes buffer 1 active, and the next start fills it.
    full = 0;
    do begin
      repeat (TURN_WORDS) @(posedge sample_clk);
      reg_read(ADDR_STATUS, status);
      full++;
    end while (status[2] !== 1'b0 && full < 400 && !access_failed);
    reg_write(ADDR_CAPTURE_CTRL, 32'h3);
    capture_reset(resets, phases - 1, 1'b1, landed, sound, changed);
    resets++;
    resets_landed += landed;
    resets_sound += landed && sound;
    resets_intact += landed && changed == 0;

    check(resets_landed == resets && resets_sound == resets, "fill",
          $sformatf({"%0d of %0d resets landed in the cycle before a capture write, %0d of them after a fill ",
                     "of known entries with a word in flight that differs from entry 0 of buffer 0"},
                    resets_landed, resets, resets_sound));
    check(resets_intact == resets, "buffers intact",
          $sformatf("both buffers kept their entries through %0d of %0d resets", resets_intact, resets));
  endtask

  // RUN
  initial begin
    bit ready;

    wait (core_half > 0.0);
    fork
      begin
        #(WATCHDOG);
        $display("CHECK FAIL watchdog: the run did not end within %0.0f ns", WATCHDOG);
        $finish;
      end
    join_none

    wait_until(clear_of_edges(POWER_ON));
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_ready(ready);
    check(ready && !access_failed, "set-up", ready ? "lanes ready" : "the lanes did not become ready");
    if (!ready || access_failed) begin
      $display("BENCH DONE %0d failed checks", failed_checks);
      $finish;
    end
    streaming = 1'b1;
    apply_skew();
    $display("RUN period %0.3f ns, part %s, skew %s by %0.3f ns, %0d phases", core_period, part, skew_name,
             skew_delay, phases);

    if (part == "flush") begin
      flush_part();
    end else begin
      capture_part();
    end

    check(!access_failed, "register port", access_failed ? "an access was not acknowledged" : "every access acknowledged");
    $display("BENCH DONE %0d failed checks", failed_checks);
    $finish;
  end

endmodule
