// Writes CAPTURE_CTRL around a single capture's entry 255 and reads the restart pulse in the decoder.
`timescale 1ns/1ps

module capture_restart_tb;

  localparam logic [15:0] CAPTURE_CTRL = 16'h0006;
  localparam logic [15:0] CAPTURE_STATUS = 16'h0007;
  localparam logic [15:0] CAPTURE0 = 16'h0100;
  localparam logic [15:0] CAPTURE1 = 16'h0200;
  localparam int FIRST_FILL = 255;      // captures before the one that writes entry 255
  localparam int RUN_ON = 257;          // captures after those of cycles C and C + 1
  localparam int BUS_WAIT = 40;         // core cycles an access may take

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bus_req = 1'b0;
  logic bus_we = 1'b0;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic in_valid = 1'b0;
  logic [31:0] in_data = '0;

  wire bus_ack;
  wire [31:0] bus_rdata;
  wire capture_enable;
  wire capture_restart;
  wire capture_completing;
  wire [7:0] capture_index;
  wire capture_active;
  wire [15:0] capture_completed;
  wire capture_read;
  wire [8:0] capture_address;
  wire capture_ack;
  wire [31:0] capture_rdata;

  realtime core_half;
  int cycle;
  int failures;
  int checks;

  // CLOCK
  // The core period comes from +period_ns. Inputs change a quarter period after the rising edge
  // and the monitor samples at the falling edge.
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      $fatal(1, "no +period_ns= for the core clock");
    core_half = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever #(core_half) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // The whole bench takes under 4000 core cycles.
  initial begin
    #1ms;
    $display("FAIL bench: no end after 1 ms");
    $fatal(1, "capture restart bench timed out");
  end

  // UNIT UNDER TEST
  // The decoder's lane, mask and stream inputs are tied off; only its top registers are used.
  bbf_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .bus_req            (bus_req),
    .bus_we             (bus_we),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_ack            (bus_ack),
    .bus_rdata          (bus_rdata),
    .lane_ready         (4'hF),
    .lanes_ready        (),
    .cfg_req            (),
    .cfg_we             (),
    .cfg_addr           (),
    .cfg_wdata          (),
    .cfg_ack            (4'h0),
    .cfg_rdata          (128'd0),
    .turn_lane          (),
    .clear_drops        (),
    .clear_errors       (),
    .dealing            (1'b0),
    .drop_count         (16'd0),
    .marker_errors      (16'd0),
    .capture_bunch      (),
    .capture_enable     (capture_enable),
    .capture_restart    (capture_restart),
    .capture_completing (capture_completing),
    .capture_index      (capture_index),
    .capture_active     (capture_active),
    .capture_completed  (capture_completed),
    .capture_read       (capture_read),
    .capture_address    (capture_address),
    .capture_ack        (capture_ack),
    .capture_rdata      (capture_rdata),
    .mask_we            (),
    .mask_index         (),
    .mask_wdata         (),
    .mask_rdata         (32'd0)
  );

  bbf_capture u_capture (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enable        (capture_enable),
    .restart       (capture_restart),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .read_request  (capture_read),
    .read_address  (capture_address),
    .read_ack      (capture_ack),
    .read_data     (capture_rdata),
    .write_index   (capture_index),
    .active_buffer (capture_active),
    .completed     (capture_completed),
    .completing    (capture_completing)
  );

  // MONITOR
  // One record per core cycle, taken inside the units by hierarchical reference.
  typedef struct {
    logic        restart;      // u_regs.capture_restart
    logic        enable;       // u_regs.capture_enable
    logic        single;       // u_regs.capture_single
    logic        completing;   // u_capture.completing
    logic        top_write;    // u_regs.top_write
    logic [15:0] top_address;
    logic [31:0] top_data;
    logic        write;        // u_capture.write: an entry is written at the end of the cycle
    logic [7:0]  index;        // u_capture.write_index
    logic        active;       // u_capture.active_buffer
    logic [15:0] completed;    // u_capture.completed
    logic [31:0] data;         // u_capture.pending_data
  } record_t;

  record_t trace[int];
  bit monitoring;

  always @(negedge clk) begin
    if (monitoring) begin
      record_t r;
      r.restart     = u_regs.capture_restart;
      r.enable      = u_regs.capture_enable;
      r.single      = u_regs.capture_single;
      r.completing  = u_capture.completing;
      r.top_write   = u_regs.top_write;
      r.top_address = bus_addr;
      r.top_data    = bus_wdata;
      r.write       = u_capture.write;
      r.index       = u_capture.write_index;
      r.active      = u_capture.active_buffer;
      r.completed   = u_capture.completed;
      r.data        = u_capture.pending_data;
      trace[cycle] = r;
    end
  end

  // The register port drops its request in the cycle after it sees the acknowledge.
  always @(posedge clk)
    if (bus_req && bus_ack)
      bus_req <= 1'b0;

  // DRIVER
  task automatic next_cycle();
    @(posedge clk);
    #(core_half / 2);
  endtask

  function automatic logic [31:0] entry_data(input int run, input int seq);
    return {8'hA0 + 8'(run), 8'h5A, 16'(seq)};
  endfunction

  // Starts a write in this cycle; the decoder takes it in the same cycle (top_write).
  task automatic start_write(input logic [15:0] address, input logic [31:0] data);
    bus_we = 1'b1;
    bus_addr = address;
    bus_wdata = data;
    bus_req = 1'b1;
  endtask

  task automatic wait_bus_idle(output bit ok);
    ok = 1'b0;
    for (int n = 0; n < BUS_WAIT; n++) begin
      if (!bus_req && !bus_ack) begin
        ok = 1'b1;
        return;
      end
      next_cycle();
    end
  endtask

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data, output bit ok);
    bit idle;
    wait_bus_idle(idle);
    ok = 1'b0;
    data = 'x;
    if (!idle)
      return;
    bus_we = 1'b0;
    bus_addr = address;
    bus_req = 1'b1;
    for (int n = 0; n < BUS_WAIT; n++) begin
      @(negedge clk);
      if (bus_ack === 1'b1) begin
        data = bus_rdata;
        ok = 1'b1;
        break;
      end
    end
    next_cycle();
    wait_bus_idle(idle);
    ok = ok && idle;
  endtask

  // Cycle c named against the arming write's cycle A or the cycle C of entry 255.
  function automatic string cycle_name(input int c, input int arm_cycle, input int entry_cycle);
    if (c - arm_cycle >= 0 && c - arm_cycle < 4)
      return $sformatf("A+%0d", c - arm_cycle);
    return c >= entry_cycle ? $sformatf("C+%0d", c - entry_cycle) : $sformatf("C-%0d", entry_cycle - c);
  endfunction

  task automatic check(input string run, input string name, input bit passed, input string detail);
    checks++;
    $display("%s %s: %s: %s", passed ? "PASS" : "FAIL", run, name, detail);
    if (!passed)
      failures++;
  endtask

  // EXPECTED OUTCOMES
  // After the write and entry 255 of buffer 0 (the Antares-BBF interface specification, sections
  // "Capture" and "Requests that meet"), the capture stands at index 0 of buffer 1 with one buffer
  // completed in every case. Its enable and single bits are then:
  //   write in the cycle before: the write lands first; 3 leaves a single capture, which stops
  //     (reads 2); 1 turns single capture off, and the capture runs on (reads 1)
  //   write in the cycle of entry 255: the write takes precedence over the stop, sends no
  //     restart, and the capture runs on with the written bit 1
  //   write in the cycle after: the stop has cleared the enable, so the write is a restart, at
  //     index 0 of buffer 1, and the capture runs on
  // Only the write in the cycle after sends a restart pulse, in the cycle after the write.
  function automatic logic [1:0] ctrl_at(input int offset, input int at, input logic [1:0] value);
    // {single, enable} in cycle C + at, for a write in cycle C + offset
    case (offset)
      -1: return at == 0 ? {value[1], 1'b1} : {value[1], !value[1]};
      0: return at == 0 ? 2'b11 : {value[1], 1'b1};
      default: return at == 0 ? 2'b11 : (at == 1 ? 2'b10 : {value[1], 1'b1});
    endcase
  endfunction

  // MODEL
  // The capture as the interface specification describes it, stepped once for each capture from
  // cycle C + 1 on, with the enable and single bits that the outcomes above give.
  logic model_enable;
  logic model_single;
  logic [7:0] model_index;
  logic model_active;
  logic [15:0] model_completed;
  logic [31:0] model_mem[2][int];
  int model_writes[$][3];   // buffer, index, sequence number

  task automatic model_capture(input int run, input int seq);
    if (model_enable) begin
      model_writes.push_back('{model_active, model_index, seq});
      model_mem[model_active][model_index] = entry_data(run, seq);
      model_index++;
      if (model_index == 8'd0) begin
        model_active = !model_active;
        model_completed++;
        if (model_single)
          model_enable = 1'b0;
      end
    end
  endtask

  // RUN
  // offset: cycle of the write against the cycle C that writes entry 255; value: the word written.
  // A second capture is written, or not, in cycle C + 1, so that a restart pulse in that cycle,
  // which would skip it, shows in the entries too.
  task automatic run_case(input int run, input int offset, input logic [1:0] value);
    string name;
    int arm_cycle;
    int entry_cycle;
    int restart_expected[$];
    int restart_seen[$];
    logic [31:0] data;
    logic [31:0] ctrl_read;
    logic [31:0] status_read;
    logic [31:0] status_expected;
    logic [7:0] index_after;
    bit ok;
    bit passed;

    name = $sformatf("write of %0d %s entry 255", value,
                     offset < 0 ? "one cycle before" : (offset == 0 ? "in the cycle of" : "one cycle after"));
    trace.delete();

    // Reset, then a write of 3 from the enable at 0: a restart at index 0 of buffer 0.
    next_cycle();
    rst_n = 1'b0;
    in_valid = 1'b0;
    bus_req = 1'b0;
    repeat (3) next_cycle();
    rst_n = 1'b1;
    monitoring = 1'b1;
    repeat (2) next_cycle();
    arm_cycle = cycle;
    start_write(CAPTURE_CTRL, 32'd3);
    repeat (3) next_cycle();

    // Entries 0 to 254 of buffer 0, one capture a cycle.
    for (int seq = 0; seq < FIRST_FILL; seq++) begin
      in_valid = 1'b1;
      in_data = entry_data(run, seq);
      next_cycle();
    end
    in_valid = 1'b0;
    repeat (3) next_cycle();

    // Capture 255 is taken in cycle C - 1 and writes entry 255 in cycle C; capture 256 is taken
    // in cycle C and meets cycle C + 1.
    entry_cycle = cycle + 1;
    for (int at = -1; at <= 1; at++) begin
      in_valid = at <= 0;
      in_data = entry_data(run, FIRST_FILL + 1 + at);
      if (at == offset)
        start_write(CAPTURE_CTRL, 32'(value));
      next_cycle();
    end
    in_valid = 1'b0;
    repeat (4) next_cycle();

    // Model from cycle C + 1: capture 256 with the bits of C + 1, then the bits of C + 2 on; the
    // restart of a write in C + 1 sets the index to 0.
    model_writes.delete();
    model_mem[0].delete();
    model_mem[1].delete();
    for (int seq = 0; seq <= FIRST_FILL; seq++)
      model_mem[0][seq] = entry_data(run, seq);
    {model_single, model_enable} = ctrl_at(offset, 1, value);
    model_index = 8'd0;
    model_active = 1'b1;
    model_completed = 16'd1;
    model_capture(run, FIRST_FILL + 1);
    {model_single, model_enable} = ctrl_at(offset, 2, value);
    if (offset == 1)
      model_index = 8'd0;
    index_after = model_index;

    // Registers as software reads them after the collision.
    bus_read(CAPTURE_CTRL, ctrl_read, ok);
    bus_read(CAPTURE_STATUS, status_read, passed);
    ok = ok && passed;
    status_expected = {model_completed, 7'd0, model_active, model_index};
    check(name, "registers after entry 255",
          ok && ctrl_read === {30'd0, model_single, model_enable} && status_read === status_expected,
          $sformatf("CAPTURE_CTRL %0h (expected %0h), CAPTURE_STATUS %h (expected %h)%s",
                    ctrl_read, {model_single, model_enable}, status_read, status_expected,
                    ok ? "" : ", an access was not acknowledged"));

    // The next entries: one buffer and one entry more, one capture a cycle.
    for (int seq = FIRST_FILL + 2; seq < FIRST_FILL + 2 + RUN_ON; seq++) begin
      in_valid = 1'b1;
      in_data = entry_data(run, seq);
      next_cycle();
      model_capture(run, seq);
    end
    in_valid = 1'b0;
    repeat (3) next_cycle();

    bus_read(CAPTURE_CTRL, ctrl_read, ok);
    bus_read(CAPTURE_STATUS, status_read, passed);
    ok = ok && passed;
    check(name, "registers after the next entries",
          ok && ctrl_read === {30'd0, model_single, model_enable}
             && status_read === {model_completed, 7'd0, model_active, model_index},
          $sformatf("CAPTURE_CTRL %0h (expected %0h), CAPTURE_STATUS %h (expected %h)%s",
                    ctrl_read, {model_single, model_enable}, status_read,
                    {model_completed, 7'd0, model_active, model_index},
                    ok ? "" : ", an access was not acknowledged"));

    // Read-back of both buffers where this run wrote or could have written. An entry that the
    // model leaves unwritten must not hold this run's data (it holds an earlier run's or none).
    begin
      int addresses[$][2] = '{'{0, 0}, '{0, 1}, '{0, 254}, '{0, 255}, '{1, 0}, '{1, 1}, '{1, 2},
                              '{1, 254}, '{1, 255}};
      int wrong = 0;
      string wrong_list = "";
      foreach (addresses[n]) begin
        int buffer = addresses[n][0];
        int index = addresses[n][1];
        bit match;
        bus_read((buffer ? CAPTURE1 : CAPTURE0) + 16'(index), data, ok);
        if (model_mem[buffer].exists(index))
          match = ok && data === model_mem[buffer][index];
        else
          match = ok && data[31:24] !== 8'hA0 + 8'(run);
        if (!match) begin
          wrong++;
          wrong_list = {wrong_list, $sformatf(" buffer %0d entry %0d reads %h (expected %s);", buffer, index,
                        data, model_mem[buffer].exists(index) ? $sformatf("%h", model_mem[buffer][index])
                                                              : "no data of this run")};
        end
      end
      check(name, "buffer read-back", wrong == 0,
            wrong == 0 ? $sformatf("%0d entries as expected", addresses.size()) : wrong_list);
    end
    monitoring = 1'b0;

    // TRACE CHECKS
    // Placement: the write is taken in cycle C + offset and entry 255 of buffer 0 in cycle C.
    begin
      record_t e = trace[entry_cycle];
      record_t w = trace[entry_cycle + offset];
      check(name, "entry 255 and write placed",
            e.completing === 1'b1 && e.write === 1'b1 && e.index === 8'd255 && e.active === 1'b0
              && e.data === entry_data(run, FIRST_FILL)
              && w.top_write === 1'b1 && w.top_address === CAPTURE_CTRL && w.top_data === 32'(value),
            $sformatf("cycle C: completing %b, write %b, index %0d, buffer %b; cycle %s: register write %b",
                      e.completing, e.write, e.index, e.active,
                      cycle_name(entry_cycle + offset, arm_cycle, entry_cycle), w.top_write));
    end

    // Restart pulses over the whole run, against the arming write and the write in C + 1 alone.
    restart_expected.push_back(arm_cycle + 1);
    if (offset == 1)
      restart_expected.push_back(entry_cycle + 2);
    foreach (trace[c])
      if (trace[c].restart !== 1'b0)
        restart_seen.push_back(c);
    begin
      string seen = "";
      string expected = "";
      foreach (restart_seen[n])
        seen = {seen, " ", cycle_name(restart_seen[n], arm_cycle, entry_cycle)};
      foreach (restart_expected[n])
        expected = {expected, " ", cycle_name(restart_expected[n], arm_cycle, entry_cycle)};
      check(name, "capture_restart", restart_seen == restart_expected,
            $sformatf("pulse in cycles%s (expected%s)", seen == "" ? " none" : seen, expected));
    end

    // Enable and single bits in cycles C, C + 1 and C + 2.
    begin
      int wrong = 0;
      string detail_list = "";
      for (int at = 0; at <= 2; at++) begin
        logic [1:0] expected = ctrl_at(offset, at, value);
        record_t r = trace[entry_cycle + at];
        if ({r.single, r.enable} !== expected)
          wrong++;
        detail_list = {detail_list, $sformatf(" C+%0d %b%b (expected %b%b)", at, r.single, r.enable,
                                              expected[1], expected[0])};
      end
      check(name, "single and enable", wrong == 0, {"single, enable in", detail_list});
    end

    // Index, active buffer and completed count: 255, 0, 0 in cycle C, 0, 1, 1 in C + 1, and in
    // C + 2 and C + 3 index 1 where capture 256 was written in C + 1, else 0.
    begin
      int wrong = 0;
      string detail_list = "";
      for (int at = 0; at <= 3; at++) begin
        record_t r = trace[entry_cycle + at];
        bit good = at == 0 ? (r.index === 8'd255 && r.active === 1'b0 && r.completed === 16'd0)
                           : (r.index === (at == 1 ? 8'd0 : index_after) && r.active === 1'b1
                              && r.completed === 16'd1);
        if (!good)
          wrong++;
        detail_list = {detail_list, $sformatf(" C+%0d %0d/%b/%0d", at, r.index, r.active, r.completed)};
      end
      check(name, "index, buffer and count", wrong == 0,
            $sformatf("index/buffer/completed in%s (expected 255/0/0, 0/1/1, then %0d/1/1)", detail_list,
                      index_after));
    end

    // Every capture write of the run: entries 0 to 255 of buffer 0 up to cycle C, then the model's.
    begin
      int seen[$][3];
      int expected[$][3];
      string first_difference = "";
      for (int seq = 0; seq <= FIRST_FILL; seq++)
        expected.push_back('{0, seq, seq});
      foreach (model_writes[n])
        expected.push_back(model_writes[n]);
      // A write of data that is not this run's counts as capture -1.
      foreach (trace[c])
        if (trace[c].write !== 1'b0)
          seen.push_back('{trace[c].active, trace[c].index,
                           trace[c].data === entry_data(run, trace[c].data[15:0]) ? int'(trace[c].data[15:0]) : -1});
      for (int n = 0; n < (seen.size() > expected.size() ? seen.size() : expected.size()); n++) begin
        if (n >= seen.size() || n >= expected.size() || seen[n] != expected[n]) begin
          first_difference = $sformatf(", write %0d is %s, expected %s", n,
            n < seen.size() ? $sformatf("capture %0d at buffer %0d entry %0d", seen[n][2], seen[n][0], seen[n][1]) : "missing",
            n < expected.size() ? $sformatf("capture %0d at buffer %0d entry %0d", expected[n][2], expected[n][0], expected[n][1]) : "none");
          break;
        end
      end
      check(name, "capture writes", first_difference == "",
            $sformatf("%0d writes (expected %0d: buffer 0 entries 0 to 255, then %0d more)%s",
                      seen.size(), expected.size(), model_writes.size(), first_difference));
    end
  endtask

  // SEQUENCE
  initial begin
    automatic int run = 0;
    automatic logic [1:0] values[2] = '{2'd3, 2'd1};
    @(posedge clk);
    for (int offset = -1; offset <= 1; offset++)
      foreach (values[n]) begin
        run_case(run, offset, values[n]);
        run++;
      end
    $display("END capture restart bench: %0d runs, %0d checks, %0d failed", run, checks, failures);
    if (failures != 0)
      $error("%0d capture restart checks failed", failures);
    $finish;
  end

endmodule
