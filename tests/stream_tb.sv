// Streams a model case through bbf_top and logs every kick word and register read with its cycle.
`timescale 1ns/1ps

module stream_tb;

  // Every clock edge lies on the 1 ps grid, which the netlist runs rely on.
  localparam realtime CORE_HALF = 3.636;
  localparam realtime SAMPLE_HALF = 4.003;
  localparam realtime REG_HALF = 20.0;
  localparam realtime CORE_PHASE = 0.413;
  localparam realtime SAMPLE_PHASE = 1.271;
  localparam realtime REG_PHASE = 2.937;
  localparam realtime RESET_RELEASE = 300.0;     // 1.4 ns clear of every clock edge
  localparam realtime WATCHDOG = 1.0e6;          // 1 ms

  localparam int MAX_WORDS = 32769;
  localparam int MAX_TABLE = 4097;
  localparam int ACCESS_LIMIT = 2000;             // reg_clk cycles
  localparam int READY_POLLS = 200;
  localparam int DRAIN_CYCLES = 200;              // sample_clk cycles

  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_CAPTURE_CTRL = 16'h0006;
  localparam logic [15:0] ADDR_CAPTURE_STATUS = 16'h0007;
  localparam logic [15:0] ADDR_CAPTURE0 = 16'h0100;
  localparam logic [15:0] ADDR_CAPTURE1 = 16'h0200;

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

  // CASE TABLES
  logic [48:0] case_samples [MAX_WORDS];
  logic [47:0] case_setup [MAX_TABLE];
  logic [63:0] case_events [MAX_TABLE];
  logic [47:0] case_final [MAX_TABLE];

  string case_folder;
  string log_name;
  int    log_file;
  int    words;
  int    words_sent;
  bit    streaming;
  int    sample_cycles;
  int    reg_cycles;

  // CLOCKS
  initial begin
    #(CORE_PHASE);
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    #(SAMPLE_PHASE);
    forever #(SAMPLE_HALF) sample_clk = ~sample_clk;
  end

  initial begin
    #(REG_PHASE);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  always @(posedge sample_clk) begin
    if (sample_rst_n) begin
      sample_cycles <= sample_cycles + 1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      reg_cycles <= reg_cycles + 1;
    end
  end

  // SAMPLE PORT
  always @(negedge sample_clk) begin
    if (streaming && words_sent < words) begin
      {sample_turn, sample_data} = case_samples[words_sent + 1];
      sample_valid = 1'b1;
      words_sent++;
    end else begin
      sample_valid = 1'b0;
      sample_turn = 1'b0;
      sample_data = '0;
    end
  end

  // KICK LOG
  // Outputs are read on the falling edge, half a period away from the edge that launches them.
  always @(negedge sample_clk) begin
    if (sample_rst_n && kick_valid === 1'b1) begin
      $fdisplay(log_file, "kick %0d %b %h", sample_cycles, kick_turn, kick_data);
    end else if (sample_rst_n && kick_valid !== 1'b0) begin
      $fdisplay(log_file, "kick %0d valid %b", sample_cycles, kick_valid);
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
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
      if (cycles > ACCESS_LIMIT) begin
        $fatal(1, "no reg_ack for the access to %h", address);
      end
    end while (reg_ack !== 1'b1);
    result = reg_rdata;
    if (!write) begin
      $fdisplay(log_file, "read %0d %h %h", reg_cycles, address, result);
    end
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
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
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

  function automatic void require(input string name);
    int handle;
    handle = $fopen({case_folder, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot read %s/%s", case_folder, name);
    end
    $fclose(handle);
  endfunction

  // RUN
  initial begin
    logic [31:0] data;
    logic [31:0] capture_status;
    int          polls;
    int          setup_count;
    int          event_count;
    int          final_count;
    int          event_word;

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

    // RESET AND LANE SWEEP
    #(RESET_RELEASE);
    core_rst_n = 1'b1;
    sample_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, data);
      polls++;
      if (polls > READY_POLLS) begin
        $fatal(1, "lanes never became ready");
      end
    end while (data[0] !== 1'b1);

    // CONFIGURATION
    for (int entry = 1; entry <= setup_count; entry++) begin
      reg_write(case_setup[entry][47:32], case_setup[entry][31:0]);
    end
    reg_write(ADDR_CAPTURE_CTRL, 32'h1);

    // STREAM AND EVENTS
    streaming = 1'b1;
    for (int entry = 1; entry <= event_count; entry++) begin
      event_word = int'(case_events[entry][63:48]);
      if (event_word < words) begin
        wait (words_sent > event_word);
        reg_write(case_events[entry][47:32], case_events[entry][31:0]);
      end
    end
    wait (words_sent == words);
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
    end

    $fclose(log_file);
    $finish;
  end

endmodule
