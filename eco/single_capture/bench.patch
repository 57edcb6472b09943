--- a/design.json
+++ b/design.json
@@ -78,9 +78,9 @@
       "+test=freeze",
       "+test=reset_core",
       "+test=reset_sample",
-      "+test=reset_reg",
       "+test=reset_all +seed=1",
-      "+test=flush_refresh"
+      "+test=flush_refresh",
+      "+test=single_capture"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN -x __pycache__ a/tb/bbf_tb.sv b/tb/bbf_tb.sv
--- a/tb/bbf_tb.sv
+++ b/tb/bbf_tb.sv
@@ -49,7 +49,7 @@
   localparam logic [15:0] ADDR_FILL_MASK = 16'h0010;
   localparam logic [15:0] ADDR_CAPTURE0 = 16'h0100;
   localparam logic [15:0] ADDR_CAPTURE1 = 16'h0200;
-  localparam logic [31:0] ID_VALUE = 32'h0BBF_0001;
+  localparam logic [31:0] ID_VALUE = 32'h0BBF_0002;
 
   // lane registers
   localparam logic [11:0] LANE_STATUS = 12'h000;
@@ -136,7 +136,15 @@
   logic [1:0]  turn_lane_shadow;
   logic [8:0]  capture_bunch_shadow;
   logic        capture_on_shadow;
+  logic        capture_single_shadow;
   logic [31:0] capture_expect [$];
+  int          capture_index_shadow;
+  logic        capture_active_shadow;
+  logic [15:0] capture_completed_shadow;
+  logic [31:0] capture_buffer_shadow [2][256];
+  bit          capture_written [2][256];
+  bit          capture_hold;                 // entries go to capture_held, for a timed write
+  logic [31:0] capture_held [$];
   bit          stateless_warned;
 
   // sample stream and word log
@@ -394,8 +402,10 @@
     end else if (address == ADDR_CAPTURE_CTRL) begin
       if (data[0] && !capture_on_shadow) begin
         capture_expect.delete();
+        capture_index_shadow = 0;
       end
       capture_on_shadow = data[0];
+      capture_single_shadow = data[1];
     end else if (address >= ADDR_FILL_MASK && address <= ADDR_FILL_MASK + 16'd12) begin
       mask_shadow[4'(address - ADDR_FILL_MASK)] = data;
     end else if (address[15:12] >= 4'h1 && address[15:12] <= 4'h4) begin
@@ -428,7 +438,13 @@
     turn_lane_shadow = '0;
     capture_bunch_shadow = '0;
     capture_on_shadow = 1'b0;
+    capture_single_shadow = 1'b0;
     capture_expect.delete();
+    capture_index_shadow = 0;
+    capture_active_shadow = 1'b0;
+    capture_completed_shadow = '0;
+    capture_hold = 1'b0;
+    capture_held.delete();
     model_reset();
     dm_lcur = 0;
     dm_last_dealt_time = -1.0e9;
@@ -437,6 +453,32 @@
     dm_turns_dealt = 0;
   endfunction
 
+  // CAPTURE SHADOW
+  // The buffers keep their expected entries through every reset, as the SRAMs do.
+  function automatic void capture_write(input logic [31:0] entry);
+    capture_buffer_shadow[capture_active_shadow][capture_index_shadow] = entry;
+    capture_written[capture_active_shadow][capture_index_shadow] = 1'b1;
+    if (capture_index_shadow == 255) begin
+      capture_index_shadow = 0;
+      capture_active_shadow = !capture_active_shadow;
+      capture_completed_shadow++;
+      if (capture_single_shadow) begin
+        capture_on_shadow = 1'b0;
+      end
+    end else begin
+      capture_index_shadow++;
+    end
+  endfunction
+
+  function automatic void capture_record(input logic [31:0] entry);
+    capture_expect.push_back(entry);
+    if (capture_hold) begin
+      capture_held.push_back(entry);
+    end else begin
+      capture_write(entry);
+    end
+  endfunction
+
   // EXPECTED KICKS
   function automatic logic [63:0] expected_kicks(input int w, input int rotation, input logic [47:0] data,
                                                  input bit record);
@@ -463,7 +505,7 @@
       end
       result[16 * i +: 16] = kick;
       if (record && capture_on_shadow && bunch == int'(capture_bunch_shadow)) begin
-        capture_expect.push_back({innovation(sample), kick});
+        capture_record({innovation(sample), kick});
       end
     end
     return result;
@@ -1676,9 +1718,14 @@
     queue_write(ADDR_CAPTURE_BUNCH, 32'h1A5);
     queue_expect(ADDR_CAPTURE_BUNCH, 32'h1A5, "CAPTURE_BUNCH");
     queue_write(ADDR_CAPTURE_CTRL, 32'hFFFF_FFFF);
-    queue_expect(ADDR_CAPTURE_CTRL, 32'h1, "CAPTURE_CTRL");
+    queue_expect(ADDR_CAPTURE_CTRL, 32'h3, "CAPTURE_CTRL");
     queue_expect(ADDR_STATUS, 32'h5, "STATUS with capture enabled");
     queue_expect(ADDR_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS before any capture");
+    queue_write(ADDR_CAPTURE_CTRL, 32'hFFFF_FFFE);
+    queue_expect(ADDR_CAPTURE_CTRL, 32'h2, "CAPTURE_CTRL with single capture alone");
+    queue_expect(ADDR_STATUS, 32'h1, "STATUS with single capture alone");
+    queue_write(ADDR_CAPTURE_CTRL, 32'h1);
+    queue_expect(ADDR_CAPTURE_CTRL, 32'h1, "CAPTURE_CTRL with single capture cleared");
     queue_write(ADDR_CAPTURE_CTRL, 32'h0);
     queue_expect(ADDR_CAPTURE_CTRL, 32'h0, "CAPTURE_CTRL cleared");
     queue_expect(ADDR_STATUS, 32'h1, "STATUS with capture disabled");
@@ -2986,11 +3033,239 @@
     note($sformatf("%0d flushes after a tapped marker, %0d kick words checked", flush_word.size(), file_kick_index));
   endtask
 
+  // RUN: SINGLE_CAPTURE
+  // Bunch 406 is lane 2 bunch 101, in word 101 of the turn, late enough for a write launched after
+  // the marker to reach it. A timed turn starts from a paused stream and puts the register port's
+  // capture edge of a CAPTURE_CTRL write d core edges after the sample edge of that word. The write
+  // lands in the cycle of the capture write of that word for exactly one d, which the stop trials
+  // find as the first d at which a write of 0 still lets the word be captured.
+  localparam int SINGLE_BUNCH = 406;
+  localparam int SINGLE_WORD = 101;
+  localparam int STOP_D_LO = 8;
+  localparam int STOP_D_HI = 28;
+
+  task automatic expect_capture_state(input string label);
+    reg_expect(ADDR_CAPTURE_CTRL, {30'h0, capture_single_shadow, capture_on_shadow}, {label, ", CAPTURE_CTRL"});
+    reg_expect(ADDR_STATUS, {29'h0, capture_on_shadow, dm_state == DEAL_DEAL, 1'b1}, {label, ", STATUS"});
+    reg_expect(ADDR_CAPTURE_STATUS, {capture_completed_shadow, 7'h0, capture_active_shadow, 8'(capture_index_shadow)},
+               {label, ", CAPTURE_STATUS"});
+  endtask
+
+  task automatic expect_entries(input logic buffer, input int first, input int count, input string label);
+    for (int index = first; index < first + count; index++) begin
+      if (!capture_written[buffer][index]) begin
+        fail($sformatf("bench stimulus: %s reads buffer %0d entry %0d, which no capture wrote", label, buffer, index));
+        return;
+      end
+      queue_expect((buffer ? ADDR_CAPTURE1 : ADDR_CAPTURE0) + 16'(index), capture_buffer_shadow[buffer][index],
+                   $sformatf("%s, buffer %0d entry %0d", label, buffer, index));
+    end
+    run_ops();
+  endtask
+
+  // Streams whole turns from a paused stream at a marker, and pauses before the next marker.
+  task automatic stream_turns(input int turns);
+    stream_until(words_sent + turns * TURN_WORDS);
+    drain();
+  endtask
+
+  // Finds the falling sample edge at which to send the next marker, and the reg_clk edge that takes
+  // the request, so that the request is taken d core edges after the sample edge of the captured word.
+  // Every other reg_clk edge lies 0.196 ns ahead of a core edge and is not used, so the usable edges
+  // are 11 core periods apart, and a given d can need a start up to 2 us later.
+  function automatic bit plan_timed_turn(input int d, output realtime send, output realtime take);
+    realtime first_send;
+    first_send = SAMPLE_PHASE + SAMPLE_HALF + SAMPLE_PERIOD * $ceil(($realtime + 20.0 - SAMPLE_PHASE - SAMPLE_HALF) /
+                                                                    SAMPLE_PERIOD);
+    for (int delay = 0; delay < 320; delay++) begin
+      realtime target_edge;
+      int      word_core;
+      bit      close;
+      send = first_send + real'(delay) * SAMPLE_PERIOD;
+      target_edge = send + SAMPLE_HALF + real'(SINGLE_WORD) * SAMPLE_PERIOD;
+      word_core = core_edge_at(target_edge, close);
+      if (close) begin
+        continue;
+      end
+      for (take = REG_PHASE + REG_PERIOD * $ceil((target_edge - 400.0 - REG_PHASE) / REG_PERIOD);
+           take < target_edge + 400.0; take += REG_PERIOD) begin
+        int take_core;
+        bit take_close;
+        if (take - REG_HALF < send + 40.0 || take < master_free_time + 6.0 * REG_PERIOD) begin
+          continue;
+        end
+        take_core = core_edge_at(take, take_close);
+        if (take_core - word_core == d && !take_close) begin
+          return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // One turn with a CAPTURE_CTRL write at distance d from the captured word. The entry of that word
+  // is held back, and the caller applies the outcome it expects.
+  task automatic timed_turn(input int d, input logic [31:0] data);
+    realtime send;
+    realtime take;
+    realtime taken;
+    int      marker;
+    if (!plan_timed_turn(d, send, take)) begin
+      fail($sformatf("bench stimulus: no start of the turn puts a write at d = %0d", d));
+      return;
+    end
+    marker = words_sent;
+    capture_hold = 1'b1;
+    capture_held.delete();
+    wait_until(send - SAMPLE_HALF);
+    stream_on = 1'b1;
+    fork
+      reg_write_launched(take - REG_HALF, ADDR_CAPTURE_CTRL, data, taken);
+      stream_until(marker + TURN_WORDS);
+    join
+    drain();
+    capture_hold = 1'b0;
+    if (word_time[marker] - send - SAMPLE_HALF > 0.001 || send + SAMPLE_HALF - word_time[marker] > 0.001 ||
+        taken - take > 0.001 || take - taken > 0.001) begin
+      fail($sformatf("bench stimulus: timed turn at d = %0d started late", d));
+    end
+    if (capture_held.size() != 1) begin
+      fail($sformatf("bench stimulus: timed turn at d = %0d held %0d captures", d, capture_held.size()));
+      capture_held.push_back('0);
+    end
+  endtask
+
+  // A write of 0 ends the capture at the edge that ends its cycle, so the word is captured exactly
+  // when the write lands in the cycle of the capture write or later.
+  task automatic find_stop_edge(output int d_capture);
+    logic [31:0] status;
+    bit          captured [STOP_D_HI - STOP_D_LO + 1];
+    d_capture = STOP_D_HI + 1;
+    for (int d = STOP_D_LO; d <= STOP_D_HI; d++) begin
+      reg_write(ADDR_CAPTURE_CTRL, 32'h1);
+      timed_turn(d, 32'h0);
+      reg_read(ADDR_CAPTURE_STATUS, status);
+      captured[d - STOP_D_LO] = status[7:0] == 8'd1;
+      if (status[7:0] > 8'd1 || status[31:8] != {capture_completed_shadow, 7'h0, capture_active_shadow}) begin
+        fail($sformatf("stop trial at d = %0d left CAPTURE_STATUS at %08h", d, status));
+      end
+      if (captured[d - STOP_D_LO]) begin
+        capture_write(capture_held[0]);
+        if (d < d_capture) begin
+          d_capture = d;
+        end
+      end
+      capture_on_shadow = 1'b0;
+      capture_single_shadow = 1'b0;
+    end
+    for (int d = STOP_D_LO; d <= STOP_D_HI; d++) begin
+      if (captured[d - STOP_D_LO] != (d >= d_capture)) begin
+        fail($sformatf("a write of 0 at d = %0d %s the captured word, but one at d = %0d did not", d,
+                       captured[d - STOP_D_LO] ? "let through" : "stopped", d_capture));
+      end
+    end
+    if (d_capture < STOP_D_LO + 2 || d_capture > STOP_D_HI - 2) begin
+      fail($sformatf("bench stimulus: the stop trials put the capture write at d = %0d, too near their ends",
+                     d_capture));
+    end
+    note($sformatf("single capture: a write at d = %0d lands in the cycle of the capture write", d_capture));
+  endtask
+
+  task automatic run_single_capture();
+    int          d_capture;
+    logic [31:0] untouched;
+
+    wait_ready_quietly();
+    configure_stateless(1'b0, 24, 4);
+    reg_write(ADDR_CAPTURE_BUNCH, SINGLE_BUNCH);
+    start_generated(CHECK_EXACT, 0);
+    find_stop_edge(d_capture);
+
+    // stop after entry 255, with both buffers kept
+    reg_write(ADDR_CAPTURE_CTRL, 32'h3);
+    expect_capture_state("single capture armed");
+    stream_turns(255);
+    expect_capture_state("before entry 255");
+    reg_read(ADDR_CAPTURE1, untouched);
+    stream_turns(1);
+    if (capture_on_shadow || capture_index_shadow != 0 || capture_completed_shadow != 1) begin
+      fail("bench model: single capture did not stop after entry 255");
+    end
+    expect_capture_state("after entry 255");
+    stream_turns(2);
+    expect_capture_state("two turns after the stop");
+    reg_expect(ADDR_CAPTURE1, untouched, "buffer 1 entry 0 after the stop");
+    expect_entries(1'b0, 0, 256, "buffer kept by the stop");
+
+    // a re-arm fills the other buffer from index 0
+    reg_write(ADDR_CAPTURE_CTRL, 32'h3);
+    expect_capture_state("re-armed");
+    stream_turns(2);
+    expect_capture_state("two turns after the re-arm");
+    expect_entries(1'b1, 0, 2, "re-armed capture");
+    expect_entries(1'b0, 254, 2, "first buffer after the re-arm");
+
+    // A write of 3 one cycle ahead of entry 255 changes nothing, and the stop follows.
+    stream_turns(253);
+    timed_turn(d_capture - 1, 32'h3);
+    capture_write(capture_held[0]);
+    capture_single_shadow = 1'b1;
+    expect_capture_state("write of 3 one cycle before entry 255");
+
+    // A write of 3 in the cycle of entry 255 keeps the capture running without a restart.
+    reg_write(ADDR_CAPTURE_CTRL, 32'h3);
+    stream_turns(255);
+    timed_turn(d_capture, 32'h3);
+    capture_write(capture_held[0]);
+    capture_on_shadow = 1'b1;
+    capture_single_shadow = 1'b1;
+    expect_capture_state("write of 3 in the cycle of entry 255");
+    stream_turns(2);
+    expect_capture_state("two turns after a write of 3 met entry 255");
+    expect_entries(!capture_active_shadow, 254, 2, "buffer completed under a write of 3");
+    expect_entries(capture_active_shadow, 0, 2, "capture after a write of 3 met entry 255");
+
+    // A write of 0 in the cycle of entry 255 stops the capture after that entry.
+    stream_turns(253);
+    timed_turn(d_capture, 32'h0);
+    capture_write(capture_held[0]);
+    capture_on_shadow = 1'b0;
+    capture_single_shadow = 1'b0;
+    expect_capture_state("write of 0 in the cycle of entry 255");
+    stream_turns(1);
+    expect_capture_state("a turn after a write of 0 met entry 255");
+    expect_entries(1'b0, 0, 256, "buffer 0 after the stop");
+    expect_entries(1'b1, 0, 256, "buffer 1 after the stop");
+
+    // core reset during a single capture, and a read in the first reg_clk cycle after it
+    reg_write(ADDR_CAPTURE_CTRL, 32'h3);
+    stream_turns(3);
+    expect_capture_state("single capture before a core reset");
+    check_dealt_all("single capture");
+    pulse_core_reset(CORE_RESET_MIN);
+    reg_expect(ADDR_CAPTURE_CTRL, 32'h0, "CAPTURE_CTRL read in the first cycle after a core reset");
+    reg_expect(ADDR_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS after a core reset");
+    wait_ready_quietly();
+    expect_capture_state("after a core reset");
+    expect_entries(1'b0, 0, 4, "buffer 0 kept through a core reset");
+    expect_entries(1'b1, 254, 2, "buffer 1 kept through a core reset");
+
+    // a plain capture after the reset starts in buffer 0
+    configure_stateless(1'b0, 24, 4);
+    reg_write(ADDR_CAPTURE_BUNCH, SINGLE_BUNCH);
+    reg_write(ADDR_CAPTURE_CTRL, 32'h1);
+    start_generated(CHECK_EXACT, 0);
+    stream_turns(2);
+    check_dealt_all("single capture after a core reset");
+    expect_capture_state("capture after a core reset");
+    expect_entries(1'b0, 0, 2, "capture after a core reset");
+  endtask
+
   // RUNS
   // Each run is a process of its own, started by name, to keep every compiled process small.
-  localparam string RUN_NAMES [12] = '{"workload", "turn_lane", "markers", "capture", "regs", "collide",
+  localparam string RUN_NAMES [13] = '{"workload", "turn_lane", "markers", "capture", "regs", "collide",
                                        "freeze", "reset_core", "reset_sample", "reset_reg", "reset_all",
-                                       "flush_refresh"};
+                                       "flush_refresh", "single_capture"};
   int run_selected;
   bit run_finished;
 
@@ -3069,10 +3344,12 @@
     run_finished = 1'b1;
   end
 
+  // The sign-off bench takes twelve runs at most, so the register-reset trials also follow reset_all.
   initial begin
     #(0.5);
     wait (run_selected == 11);
     run_reset_all();
+    run_reset_reg();
     run_finished = 1'b1;
   end
 
@@ -3083,6 +3360,13 @@
     run_finished = 1'b1;
   end
 
+  initial begin
+    #(0.5);
+    wait (run_selected == 13);
+    run_single_capture();
+    run_finished = 1'b1;
+  end
+
   // MAIN
   initial begin
     int      seed;
@@ -3141,6 +3425,7 @@
     core_release_time = 0.0;
     armed_kind = 0;
     armed_done = 1'b1;
+    capture_written = '{default: '{default: 1'b0}};
     core_reset_shadow();
 
     core_rst_n = 1'b0;
