// Streams a model case through bbf_top and logs every kick word and register access with its cycle.
`timescale 1ns/1ps

module stream_tb;

  // Every clock edge lies on the 1 ps grid, which the netlist runs rely on. The core period comes
  // from +period_ns, with the half period rounded to 1 ps.
  localparam realtime SAMPLE_HALF = 4.003;
  localparam realtime SAMPLE_PERIOD = 8.006;
  localparam realtime REG_HALF = 20.0;
  localparam realtime CORE_PHASE = 0.413;
  localparam realtime SAMPLE_PHASE = 1.271;
  localparam realtime REG_PHASE = 2.937;
  localparam realtime POWER_ON = 300.0;
  localparam realtime SAMPLE_RESET_MIN = 33.0;  // 48 ns in silicon, where a synchronizer can resolve late
  localparam realtime CORE_RESET_MIN = 160.0;
  localparam realtime REG_RESET_MIN = 160.0;
  localparam realtime EDGE_CLEARANCE = 0.15;
  localparam realtime WATCHDOG = 1.0e6;          // 1 ms

  localparam int MAX_WORDS = 65537;
  localparam int MAX_TABLE = 4097;
  localparam int ACCESS_LIMIT = 2000;             // reg_clk cycles
  localparam int READY_POLLS = 200;
  localparam int DRAIN_CYCLES = 200;              // sample_clk cycles
  localparam int FLUSH_DRAIN_CYCLES = 60;         // sample_clk cycles
  localparam int FLUSH_DELAY_CYCLES = 12;         // core cycles from the last word to the sample reset
  localparam int RESUME_MARGIN = 3;               // sample cycles from the release to the next word
  localparam int KICK_WAIT_LIMIT = 100;           // sample_clk cycles
  localparam int HANDSHAKE_IDLE_CYCLES = 4;       // reg_clk cycles before an access that a reset meets

  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_CAPTURE_CTRL = 16'h0006;
  localparam logic [15:0] ADDR_CAPTURE_STATUS = 16'h0007;
  localparam logic [15:0] ADDR_CAPTURE0 = 16'h0100;
  localparam logic [15:0] ADDR_CAPTURE1 = 16'h0200;
  localparam logic [15:0] SAMPLE_RESET_EVENT = 16'hFFFF;
  localparam logic [15:0] CORE_RESET_EVENT = 16'hFFFE;
  localparam logic [15:0] REG_RESET_EVENT = 16'hFFFD;

  typedef enum int {
    NO_RESET,
    WITH_REG_RESET,
    WITH_CORE_RESET
  } access_reset_t;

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
  wire         ack_level;
  wire         abandoned;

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

  // The probe reads the core-side acknowledge and abandon flops of the register port, which every
  // netlist keeps under their RTL names. Each design brings its own probe module.
  stream_probe probe (
    .ack_level (ack_level),
    .abandoned (abandoned)
  );

  // CASE TABLES
  logic [48:0] case_samples [MAX_WORDS];
  logic [47:0] case_setup [MAX_TABLE];
  logic [63:0] case_events [MAX_TABLE];
  logic [47:0] case_final [MAX_TABLE];

  string   case_folder;
  string   log_name;
  int      log_file;
  int      words;
  int      setup_count;
  int      next_word;                             // case index of the next word to send
  int      stop_word;
  realtime last_sent;
  realtime core_half;
  realtime core_period;
  int      core_cycles;
  int      sample_cycles;
  int      reg_cycles;
  int      ack_cycle;
  int      ack_count;
  logic    ack_before = 1'b0;
  int      abandon_count;
  logic    abandoned_before = 1'b0;

  // CLOCKS
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $fatal(1, "no +period_ns= for the core clock");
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

  // CYCLE COUNTERS
  // They run from time zero and through every reset, so a line's cycle is the same edge in every design.
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  always @(posedge sample_clk) begin
    sample_cycles <= sample_cycles + 1;
  end

  always @(posedge reg_clk) begin
    reg_cycles <= reg_cycles + 1;
  end

  // The core takes up an access and raises ack_level at one core edge, which is stamped here.
  // Its value is read on the falling edge, clear of the flop delay.
  always @(negedge core_clk) begin
    if (ack_level === 1'b1 && ack_before !== 1'b1) begin
      ack_cycle = core_cycles;
      ack_count++;
    end
    ack_before = ack_level;
  end

  // The core completes an access whose request fell while it ran, without an acknowledge.
  always @(negedge core_clk) begin
    if (abandoned === 1'b1 && abandoned_before !== 1'b1) begin
      abandon_count++;
      $fdisplay(log_file, "abandon %0d", core_cycles);
    end
    abandoned_before = abandoned;
  end

  // SAMPLE PORT
  always @(negedge sample_clk) begin
    if (next_word < stop_word) begin
      {sample_turn, sample_data} = case_samples[next_word + 1];
      sample_valid = 1'b1;
      last_sent = $realtime;
      next_word++;
    end else begin
      sample_valid = 1'b0;
      sample_turn = 1'b0;
      sample_data = '0;
    end
  end

  // KICK LOG
  // Outputs are read on the falling edge, half a period away from the edge that launches them.
  // kick_valid is logged through every reset, where it must stay low.
  always @(negedge sample_clk) begin
    if (kick_valid === 1'b1) begin
      $fdisplay(log_file, "kick %0d %b %h", sample_cycles, kick_turn, kick_data);
    end else if (kick_valid !== 1'b0) begin
      $fdisplay(log_file, "kick %0d valid %b", sample_cycles, kick_valid);
    end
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

  // RESETS IN AN ACCESS
  task automatic log_reset(input string kind);
    $fdisplay(log_file, "reset %s %0d %0d %0d", kind, core_cycles, sample_cycles, reg_cycles);
  endtask

  // The access is latched at the next reg_clk edge, and the first core edge after that takes the
  // request into the first synchronizer stage. A register reset right after that edge lets the core
  // start the access and then see the request fall, so the core completes it without an
  // acknowledge. A core reset there stops the access in the core. Either way the request stays high,
  // and the access is performed again after the release.
  task automatic reset_in_access(input access_reset_t kind);
    @(posedge reg_clk);
    #(EDGE_CLEARANCE);
    @(posedge core_clk);
    wait_until(clear_of_edges($realtime + EDGE_CLEARANCE));
    if (kind == WITH_CORE_RESET) begin
      core_rst_n = 1'b0;
      log_reset("core");
      wait_until(clear_of_edges($realtime + CORE_RESET_MIN));
      core_rst_n = 1'b1;
    end else begin
      reg_rst_n = 1'b0;
      log_reset("register");
      wait_until(clear_of_edges($realtime + REG_RESET_MIN));
      reg_rst_n = 1'b1;
    end
  endtask

  // REGISTER PORT
  // Each access is logged with the core cycle in which the core took it up and the reg_clk cycle
  // in which reg_ack was seen. An access that a reset meets starts from an idle handshake.
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            input access_reset_t reset, output logic [31:0] result);
    int cycles;
    int acks;
    int abandons;
    if (reset != NO_RESET) begin
      repeat (HANDSHAKE_IDLE_CYCLES) begin
        @(negedge reg_clk);
      end
    end
    @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    acks = ack_count;
    abandons = abandon_count;
    if (reset != NO_RESET) begin
      reset_in_access(reset);
    end
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        $fatal(1, "no reg_ack for the access to %h", address);
      end
    end while (reg_ack !== 1'b1);
    if (ack_count != acks + 1) begin
      $fatal(1, "the core acknowledged the access to %h %0d times", address, ack_count - acks);
    end
    if (abandon_count != abandons + int'(reset == WITH_REG_RESET)) begin
      $fatal(1, "the core abandoned the access to %h %0d times, not %0d", address, abandon_count - abandons,
             int'(reset == WITH_REG_RESET));
    end
    result = reg_rdata;
    $fdisplay(log_file, "%s %0d %0d %h %h", write ? "write" : "read", ack_cycle, reg_cycles, address,
              write ? data : result);
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        $fatal(1, "reg_ack stays high after the access to %h", address);
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, NO_RESET, ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, NO_RESET, data);
  endtask

  // The buffer that is not being filled holds the last complete fill.
  task automatic read_capture(input logic buffer, input int count);
    logic [31:0] data;
    for (int index = 0; index < count; index++) begin
      reg_read((buffer ? ADDR_CAPTURE1 : ADDR_CAPTURE0) + 16'(index), data);
    end
  endtask

  function automatic bit capture_address(input logic [15:0] address);
    return address >= ADDR_CAPTURE0 && address < ADDR_CAPTURE1 + 16'd256;
  endfunction

  // Whether the read-back by CAPTURE_STATUS covers a capture entry.
  function automatic bit capture_read_back(input logic [15:0] address, input logic [31:0] status);
    if ((address >= ADDR_CAPTURE1) == status[8]) begin
      return address[7:0] < status[7:0];
    end
    return status[31:16] != 0;
  endfunction

  // SETUP
  task automatic wait_ready();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
      if (polls > READY_POLLS) begin
        $fatal(1, "lanes never became ready");
      end
    end while (data[0] !== 1'b1);
  endtask

  task automatic configure(input int first_entry);
    for (int entry = first_entry; entry <= setup_count; entry++) begin
      reg_write(case_setup[entry][47:32], case_setup[entry][31:0]);
    end
    reg_write(ADDR_CAPTURE_CTRL, 32'h1);
  endtask

  function automatic void require(input string name);
    int handle;
    handle = $fopen({case_folder, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s/%s", case_folder, name);
    end
    $fclose(handle);
  endfunction

  // SAMPLE RESET
  // The word ahead of the event is sent alone after a drain, and the reset lands while it is in the
  // pipeline, so only its kick is lost. With event data other than 0 that word is a marker sent in
  // the stream, and the reset lands while its kick word is on the port, before the log reads it.
  // Later words keep their case slots counted from that word, because the model counts the quiet
  // gap after a flush in words. Slots too close to the release stay empty.
  function automatic int stop_before(input int from_entry, input int event_count);
    for (int entry = from_entry; entry <= event_count; entry++) begin
      if (int'(case_events[entry][63:48]) >= words) begin
        continue;
      end
      if (case_events[entry][47:32] == SAMPLE_RESET_EVENT) begin
        return int'(case_events[entry][63:48]) - (case_events[entry][31:0] != 0 ? 0 : 1);
      end
      if (case_events[entry][47:32] == CORE_RESET_EVENT) begin
        return int'(case_events[entry][63:48]);
      end
    end
    return words;
  endfunction

  task automatic sample_reset(input int flush, input bit streamed, input int following_stop);
    realtime sent_time;
    realtime release_time;
    int      resume;
    int      slot;
    int      cycles;

    if (flush < 1 || next_word > (streamed ? flush : flush - 1)) begin
      $fatal(1, "sample reset at word %0d, the stream is at word %0d", flush, next_word);
    end
    if (streamed && !case_samples[flush][48]) begin
      $fatal(1, "sample reset at word %0d in the stream follows no marker", flush);
    end
    if (!streamed) begin
      wait (next_word == flush - 1);
      repeat (FLUSH_DRAIN_CYCLES) begin
        @(posedge sample_clk);
      end
      stop_word = flush;
    end
    wait (next_word == flush);
    sent_time = last_sent + SAMPLE_HALF;

    if (streamed) begin
      cycles = 0;
      do begin
        @(posedge sample_clk);
        #(EDGE_CLEARANCE);
        cycles++;
        if (cycles > KICK_WAIT_LIMIT) begin
          $fatal(1, "no kick word of the marker ahead of the sample reset at word %0d", flush);
        end
      end while (kick_valid !== 1'b1 || kick_turn !== 1'b1);
      wait_until(clear_of_edges($realtime));
    end else begin
      wait_until(clear_of_edges(sent_time + real'(FLUSH_DELAY_CYCLES) * core_period));
    end
    sample_rst_n = 1'b0;
    wait_until(clear_of_edges($realtime + SAMPLE_RESET_MIN));
    sample_rst_n = 1'b1;
    release_time = $realtime;

    resume = flush;
    while (resume < words && !case_samples[resume + 1][48]) begin
      resume++;
    end
    slot = int'($ceil((release_time + real'(RESUME_MARGIN) * SAMPLE_PERIOD - sent_time) / SAMPLE_PERIOD));
    if (resume < words && slot > resume - flush + 1) begin
      $fatal(1, "sample reset at word %0d leaves no slot before the marker word %0d", flush, resume);
    end
    wait_until(sent_time + real'(slot - 1) * SAMPLE_PERIOD);
    next_word = flush + slot - 1 < words ? flush + slot - 1 : words;
    stop_word = following_stop;
  endtask

  // CORE RESET
  // With lead 0 the stream drains, and the core reset meets the first setup write, which the core
  // holds until the sweep ends. Otherwise the stream stops before the word of the event, and the
  // core reset lands while the kick of the marker lead words back is on the port, so that kick and
  // those of the words behind it are lost. The setup is written again, and the stream resumes at
  // the word of the event.
  task automatic core_reset(input int resume, input int lead, input int following_stop);
    logic [31:0] ignored;
    int          cycles;

    if (lead < 0 || resume < lead || next_word > resume - lead || setup_count < 1) begin
      $fatal(1, "core reset at word %0d behind %0d words, the stream is at word %0d", resume, lead,
             next_word);
    end
    if (lead == 0) begin
      wait (next_word == resume);
      repeat (FLUSH_DRAIN_CYCLES) begin
        @(posedge sample_clk);
      end
      reg_access(1'b1, case_setup[1][47:32], case_setup[1][31:0], WITH_CORE_RESET, ignored);
      configure(2);
    end else begin
      if (!case_samples[resume - lead + 1][48]) begin
        $fatal(1, "core reset at word %0d follows no marker %0d words back", resume, lead);
      end
      wait (next_word > resume - lead);
      cycles = 0;
      do begin
        @(posedge sample_clk);
        #(EDGE_CLEARANCE);
        cycles++;
        if (cycles > KICK_WAIT_LIMIT) begin
          $fatal(1, "no kick word of the marker ahead of the core reset at word %0d", resume);
        end
      end while (kick_valid !== 1'b1 || kick_turn !== 1'b1);
      if (next_word != resume) begin
        $fatal(1, "the marker ahead of the core reset at word %0d left before word %0d was sent", resume,
               resume - 1);
      end
      wait_until(clear_of_edges($realtime));
      core_rst_n = 1'b0;
      log_reset("core");
      wait_until(clear_of_edges($realtime + CORE_RESET_MIN));
      core_rst_n = 1'b1;
      wait_ready();
      configure(1);
    end
    next_word = resume;
    stop_word = following_stop;
  endtask

  // RUN
  initial begin
    logic [31:0]   data;
    logic [31:0]   capture_status;
    int            event_count;
    int            final_count;
    int            event_word;
    logic [15:0]   event_address;
    access_reset_t reset;

    wait (core_half > 0.0);
    if (!$value$plusargs("case=%s", case_folder)) begin
      $fatal(1, "no +case= folder");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log= file");
    end
    require("setup.hex");
    require("samples.hex");
    require("events.hex");
    require("final.hex");
    $readmemh({case_folder, "/setup.hex"}, case_setup);
    $readmemh({case_folder, "/samples.hex"}, case_samples);
    $readmemh({case_folder, "/events.hex"}, case_events);
    $readmemh({case_folder, "/final.hex"}, case_final);
    setup_count = int'(case_setup[0]);
    event_count = int'(case_events[0]);
    final_count = int'(case_final[0]);
    if (!$value$plusargs("words=%d", words)) begin
      words = int'(case_samples[0]);
    end
    if (words > int'(case_samples[0])) begin
      $fatal(1, "%0d words asked for, the case holds %0d", words, int'(case_samples[0]));
    end
    next_word = 0;
    stop_word = 0;
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot write %s", log_name);
    end

    fork
      begin
        #(WATCHDOG);
        $fatal(1, "watchdog expired");
      end
    join_none

    // POWER-ON RESET AND LANE SWEEP
    wait_until(clear_of_edges(POWER_ON));
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_ready();

    // CONFIGURATION
    configure(1);

    // STREAM AND EVENTS
    // A register reset event applies to the register write that follows it at the same word.
    stop_word = stop_before(1, event_count);
    reset = NO_RESET;
    for (int entry = 1; entry <= event_count; entry++) begin
      event_word = int'(case_events[entry][63:48]);
      event_address = case_events[entry][47:32];
      if (event_word >= words) begin
        continue;
      end
      if (event_address == REG_RESET_EVENT) begin
        if (entry == event_count || int'(case_events[entry + 1][63:48]) != event_word ||
            case_events[entry + 1][47:32] >= REG_RESET_EVENT) begin
          $fatal(1, "the register reset at word %0d meets no register write", event_word);
        end
        reset = WITH_REG_RESET;
      end else if (event_address == SAMPLE_RESET_EVENT) begin
        sample_reset(event_word, case_events[entry][31:0] != 0, stop_before(entry + 1, event_count));
      end else if (event_address == CORE_RESET_EVENT) begin
        core_reset(event_word, int'(case_events[entry][31:0]), stop_before(entry + 1, event_count));
      end else begin
        wait (next_word > event_word);
        reg_access(1'b1, event_address, case_events[entry][31:0], reset, data);
        reset = NO_RESET;
      end
    end
    wait (next_word == words);
    repeat (DRAIN_CYCLES) begin
      @(posedge sample_clk);
    end

    // READ-BACK
    for (int entry = 1; entry <= final_count; entry++) begin
      if (!capture_address(case_final[entry][47:32])) begin
        reg_read(case_final[entry][47:32], data);
      end
    end
    reg_read(ADDR_CAPTURE_STATUS, capture_status);
    if (!$isunknown(capture_status)) begin
      if (capture_status[31:16] != 0) begin
        read_capture(!capture_status[8], 256);
      end
      read_capture(capture_status[8], int'(capture_status[7:0]));

      // Entries of an earlier fill that the case lists, such as those kept through a core reset.
      for (int entry = 1; entry <= final_count; entry++) begin
        if (capture_address(case_final[entry][47:32]) &&
            !capture_read_back(case_final[entry][47:32], capture_status)) begin
          reg_read(case_final[entry][47:32], data);
        end
      end
    end

    $fclose(log_file);
    $finish;
  end

endmodule
