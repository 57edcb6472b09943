diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,7 +72,7 @@
       "+test=workload",
       "+test=turn_lane",
       "+test=markers",
-      "+test=capture",
+      "+test=capture +cases=build/eco/grow_damp/src/tests/cases",
       "+test=regs",
       "+test=collide",
       "+test=freeze",
diff -ru a/tb/bbf_latency_check.sv b/tb/bbf_latency_check.sv
--- a/tb/bbf_latency_check.sv
+++ b/tb/bbf_latency_check.sv
@@ -213,10 +213,12 @@
 endmodule
 
 // BINDS
+// The flush reaches the sample FIFO's read side through rd_flush_n, and no word is read while it
+// is low.
 bind bbf_sample_fifo bbf_latency_read_check u_latency_check (
   .clk       (rd_clk),
-  .rst_n     (rd_rst_n),
-  .read      (!empty),
+  .rst_n     (rd_rst_n && rd_flush_n),
+  .read      (!empty && rd_flush_n),
   .read_turn (storage[rd_ptr[2:0]][48])
 );
 
diff -ru a/tb/bbf_tb.sv b/tb/bbf_tb.sv
--- a/tb/bbf_tb.sv
+++ b/tb/bbf_tb.sv
@@ -46,10 +46,11 @@
   localparam logic [15:0] ADDR_CAPTURE_BUNCH = 16'h0005;
   localparam logic [15:0] ADDR_CAPTURE_CTRL = 16'h0006;
   localparam logic [15:0] ADDR_CAPTURE_STATUS = 16'h0007;
+  localparam logic [15:0] ADDR_GROW_TURNS = 16'h0008;
   localparam logic [15:0] ADDR_FILL_MASK = 16'h0010;
   localparam logic [15:0] ADDR_CAPTURE0 = 16'h0100;
   localparam logic [15:0] ADDR_CAPTURE1 = 16'h0200;
-  localparam logic [31:0] ID_VALUE = 32'h0BBF_0002;
+  localparam logic [31:0] ID_VALUE = 32'h0BBF_0003;
 
   // lane registers
   localparam logic [11:0] LANE_STATUS = 12'h000;
@@ -145,6 +146,14 @@
   bit          capture_written [2][256];
   bit          capture_hold;                 // entries go to capture_held, for a timed write
   logic [31:0] capture_held [$];
+  logic        capture_grow_shadow;
+  logic [7:0]  grow_turns_shadow;
+  bit          grow_armed;                   // started, waiting for the marker
+  int          grow_remaining;               // open-loop turns left, the current one included
+  bit          capture_waiting;              // no capture until the start flag
+  bit          word_open_loop;               // kicks of the word in hand are sent as 0
+  bit          word_start;                   // the phase starts at the word in hand
+  int          grow_trial_first;             // first word of a timed start trial, or -1
   bit          stateless_warned;
 
   // sample stream and word log
@@ -154,6 +163,7 @@
   int          words_sent;
   int          gen_last_marker;
   logic        marker_force [int];
+  int          fifo_lost_word;               // word that a flush empties out of the sample FIFO, or -1
   longint      word_edge [MAX_WORDS];
   realtime     word_time [MAX_WORDS];
   logic        word_turn [MAX_WORDS];
@@ -403,9 +413,17 @@
       if (data[0] && !capture_on_shadow) begin
         capture_expect.delete();
         capture_index_shadow = 0;
+        capture_waiting = data[2];
+        grow_armed = data[2];
       end
       capture_on_shadow = data[0];
       capture_single_shadow = data[1];
+      capture_grow_shadow = data[2];
+      if (!data[0]) begin
+        grow_end();
+      end
+    end else if (address == ADDR_GROW_TURNS) begin
+      grow_turns_shadow = data[7:0];
     end else if (address >= ADDR_FILL_MASK && address <= ADDR_FILL_MASK + 16'd12) begin
       mask_shadow[4'(address - ADDR_FILL_MASK)] = data;
     end else if (address[15:12] >= 4'h1 && address[15:12] <= 4'h4) begin
@@ -417,9 +435,42 @@
     end
   endfunction
 
+  function automatic void grow_end();
+    grow_armed = 1'b0;
+    grow_remaining = 0;
+  endfunction
+
+  // A start whose flag has not yet reached the capture stays armed through a flush.
   function automatic void model_reset();
     dm_state = DEAL_IDLE;
     dm_w = 0;
+    grow_end();
+    grow_armed = capture_on_shadow && capture_waiting;
+  endfunction
+
+  // OPEN-LOOP PHASE
+  // Steps the phase by one dealt word. GROW_TURNS is taken at the marker that starts the phase.
+  function automatic void grow_word(input bit marker);
+    word_open_loop = 1'b0;
+    word_start = 1'b0;
+    if (!capture_on_shadow) begin
+      grow_end();
+    end else if (grow_armed && marker) begin
+      word_start = 1'b1;
+      grow_armed = 1'b0;
+      grow_remaining = int'(grow_turns_shadow);
+      word_open_loop = grow_remaining != 0;
+      capture_waiting = 1'b0;
+    end else if (grow_remaining != 0) begin
+      if (marker) begin
+        grow_remaining--;
+      end
+      word_open_loop = grow_remaining != 0 || !marker;
+    end
+  endfunction
+
+  function automatic logic grow_active();
+    return grow_armed || grow_remaining != 0;
   endfunction
 
   function automatic void core_reset_shadow();
@@ -445,6 +496,11 @@
     capture_completed_shadow = '0;
     capture_hold = 1'b0;
     capture_held.delete();
+    capture_grow_shadow = 1'b0;
+    grow_turns_shadow = '0;
+    capture_waiting = 1'b0;
+    word_open_loop = 1'b0;
+    word_start = 1'b0;
     model_reset();
     dm_lcur = 0;
     dm_last_dealt_time = -1.0e9;
@@ -464,6 +520,7 @@
       capture_completed_shadow++;
       if (capture_single_shadow) begin
         capture_on_shadow = 1'b0;
+        grow_end();
       end
     end else begin
       capture_index_shadow++;
@@ -494,7 +551,7 @@
       n = bunch / 4;
       sample = data[12 * i +: 12];
       kick = '0;
-      if (mask_shadow[bunch / 32][bunch % 32]) begin
+      if (mask_shadow[bunch / 32][bunch % 32] && !word_open_loop) begin
         if (!stateless_warned && (gain_shadow[lane][n][31:16] != 0 || coef_a_shadow[lane] != 0 ||
             coef_b_shadow[lane] != 0 || kparam_shadow[lane][n][30:24] != 0)) begin
           stateless_warned = 1'b1;
@@ -504,7 +561,7 @@
                               kparam_shadow[lane][n][31:16]);
       end
       result[16 * i +: 16] = kick;
-      if (record && capture_on_shadow && bunch == int'(capture_bunch_shadow)) begin
+      if (record && capture_on_shadow && !capture_waiting && bunch == int'(capture_bunch_shadow)) begin
         capture_record({innovation(sample), kick});
       end
     end
@@ -521,6 +578,8 @@
     bit      expected;
     realtime quiet;
     deal = 1'b0;
+    word_open_loop = 1'b0;
+    word_start = 1'b0;
     next_w = (dm_w + 1) % TURN_WORDS;
     expected = (next_w == 0);
     case (dm_state)
@@ -585,6 +644,7 @@
       dm_errors = 65535;
     end
     if (deal) begin
+      grow_word(dm_w == 0);
       dm_last_dealt_time = word_time[index];
       if (dm_w == 0) begin
         dm_turns_dealt++;
@@ -602,6 +662,16 @@
         word_expect[index] = '0;
       end else if (check_mode == CHECK_EXACT && deal) begin
         word_expect[index] = expected_kicks(dm_w, dm_lcur, data, 1'b1);
+
+        // A timed start may also miss the trial turn's marker, which leaves the turn closed-loop.
+        if (grow_trial_first >= 0 && index >= grow_trial_first && index < grow_trial_first + TURN_WORDS) begin
+          bit open_loop;
+          open_loop = word_open_loop;
+          word_open_loop = 1'b0;
+          word_alt[index] = expected_kicks(dm_w, dm_lcur, data, 1'b0);
+          word_open_loop = open_loop;
+          word_alt_valid[index] = word_alt[index] != word_expect[index];
+        end
         if (index == collide_word) begin
           for (int lane = 0; lane < 4; lane++) begin
             if (collide_lanes[lane]) begin
@@ -681,7 +751,9 @@
     word_alt_valid[index] = 1'b0;
     word_alt[index] = '0;
     word_alt_hit[index] = 1'b0;
-    model_word(index, marker, data, index - gen_last_marker);
+    if (index != fifo_lost_word) begin
+      model_word(index, marker, data, index - gen_last_marker);
+    end
     words_sent = index + 1;
   endfunction
 
@@ -1178,6 +1250,26 @@
     armed_kind = kind;
   endtask
 
+  // A flush armed here is asserted as reg_ack next rises. The write of that access is applied to
+  // the shadow first, since the master applies it only after the acknowledge has fallen again. The
+  // kicks of the words dealt before the flush are lost with it.
+  bit      ack_flush_armed;
+  realtime ack_flush_length;
+  int      ack_flush_word;               // words sent when the flush asserted
+
+  initial begin : ack_flush
+    #(0.5);
+    forever begin
+      wait (ack_flush_armed);
+      wait (reg_ack === 1'b1);
+      shadow_write(master_address, master_data);
+      ack_flush_word = words_sent;
+      pulse_sample_reset(ack_flush_length);
+      deal_queue.delete();
+      ack_flush_armed = 1'b0;
+    end
+  end
+
   // Core, sample and register resets of their minimum lengths, each asserted at its own delay from
   // now, applied in time order from one process.
   task automatic overlapping_resets(input realtime core_delay, input realtime sample_delay,
@@ -1370,6 +1462,15 @@
   endtask
 
   // MODEL CASES
+  function automatic bit present(input string path);
+    int handle;
+    handle = $fopen(path, "r");
+    if (handle != 0) begin
+      $fclose(handle);
+    end
+    return handle != 0;
+  endfunction
+
   function automatic bit readable(input string path);
     int handle;
     handle = $fopen(path, "r");
@@ -1387,7 +1488,13 @@
     int          event_count;
     int          final_count;
     logic [31:0] data;
-    folder = {"tests/cases/", name, "/"};
+    // The sign-off bench runs from the project root, whose cases are release 1.4's, so a patched
+    // copy names its own folder. The own checks link their cases to tests/cases of a run folder,
+    // where that name does not resolve.
+    if (!$value$plusargs("cases=%s", folder) || !present({folder, "/", name, "/setup.hex"})) begin
+      folder = "tests/cases";
+    end
+    folder = {folder, "/", name, "/"};
     if (!readable({folder, "setup.hex"}) || !readable({folder, "samples.hex"}) ||
         !readable({folder, "events.hex"}) || !readable({folder, "kicks.hex"}) ||
         !readable({folder, "final.hex"})) begin
@@ -1565,7 +1672,7 @@
     queue_expect(ADDR_STATUS, 32'h1, "STATUS when ready and idle");
 
     // reset values
-    for (int address = 2; address < 8; address++) begin
+    for (int address = 2; address < 9; address++) begin
       queue_expect(16'(address), 32'h0, "top register after reset");
     end
     for (int word = 0; word < 13; word++) begin
@@ -1717,15 +1824,28 @@
     queue_expect(ADDR_CAPTURE_BUNCH, 32'h1FF, "CAPTURE_BUNCH field");
     queue_write(ADDR_CAPTURE_BUNCH, 32'h1A5);
     queue_expect(ADDR_CAPTURE_BUNCH, 32'h1A5, "CAPTURE_BUNCH");
-    queue_write(ADDR_CAPTURE_CTRL, 32'hFFFF_FFFF);
+    queue_write(ADDR_GROW_TURNS, 32'hFFFF_FFFF);
+    queue_expect(ADDR_GROW_TURNS, 32'hFF, "GROW_TURNS field");
+    queue_write(ADDR_GROW_TURNS, 32'h1234_56A5);
+    queue_expect(ADDR_GROW_TURNS, 32'hA5, "GROW_TURNS");
+    queue_write(ADDR_CAPTURE_CTRL, 32'hFFFF_FFFB);
     queue_expect(ADDR_CAPTURE_CTRL, 32'h3, "CAPTURE_CTRL");
     queue_expect(ADDR_STATUS, 32'h5, "STATUS with capture enabled");
+    queue_write(ADDR_CAPTURE_CTRL, 32'hFFFF_FFFF);
+    queue_expect(ADDR_CAPTURE_CTRL, 32'h7, "CAPTURE_CTRL with grow-damp written while enabled");
+    queue_expect(ADDR_STATUS, 32'h5, "STATUS after grow-damp written while enabled");
+    queue_write(ADDR_CAPTURE_CTRL, 32'h0);
+    queue_write(ADDR_CAPTURE_CTRL, 32'hFFFF_FFFF);
+    queue_expect(ADDR_CAPTURE_CTRL, 32'h7, "CAPTURE_CTRL with a grow-damp start");
+    queue_expect(ADDR_STATUS, 32'hD, "STATUS with a grow-damp start and no stream");
     queue_expect(ADDR_CAPTURE_STATUS, 32'h0, "CAPTURE_STATUS before any capture");
     queue_write(ADDR_CAPTURE_CTRL, 32'hFFFF_FFFE);
-    queue_expect(ADDR_CAPTURE_CTRL, 32'h2, "CAPTURE_CTRL with single capture alone");
-    queue_expect(ADDR_STATUS, 32'h1, "STATUS with single capture alone");
+    queue_expect(ADDR_CAPTURE_CTRL, 32'h6, "CAPTURE_CTRL with single capture and grow-damp alone");
+    queue_expect(ADDR_STATUS, 32'h1, "STATUS with single capture and grow-damp alone");
+    queue_expect(ADDR_GROW_TURNS, 32'hA5, "GROW_TURNS after the capture was cleared");
     queue_write(ADDR_CAPTURE_CTRL, 32'h1);
     queue_expect(ADDR_CAPTURE_CTRL, 32'h1, "CAPTURE_CTRL with single capture cleared");
+    queue_expect(ADDR_STATUS, 32'h5, "STATUS with a plain capture after a cleared grow-damp wait");
     queue_write(ADDR_CAPTURE_CTRL, 32'h0);
     queue_expect(ADDR_CAPTURE_CTRL, 32'h0, "CAPTURE_CTRL cleared");
     queue_expect(ADDR_STATUS, 32'h1, "STATUS with capture disabled");
@@ -1812,6 +1932,7 @@
     queue_expect(ADDR_MARKER_ERRORS, 32'h0, "MARKER_ERRORS after unmapped writes");
     queue_expect(ADDR_CAPTURE_BUNCH, 32'h0C3, "CAPTURE_BUNCH after unmapped writes");
     queue_expect(ADDR_CAPTURE_CTRL, 32'h0, "CAPTURE_CTRL after unmapped writes");
+    queue_expect(ADDR_GROW_TURNS, 32'hA5, "GROW_TURNS after unmapped writes");
     queue_expect(ADDR_FILL_MASK, 32'h0F1E_2D3C, "FILL_MASK0 after unmapped writes");
     queue_expect(ADDR_FILL_MASK + 16'd5, 32'h0F1E_2D41, "FILL_MASK5 after unmapped writes");
     queue_expect(ADDR_FILL_MASK + 16'd12, 32'h0F1E_2D48, "FILL_MASK12 after unmapped writes");
@@ -1834,6 +1955,7 @@
     queue_expect(ADDR_STATUS, 32'h1, "STATUS after a core reset");
     queue_expect(ADDR_TURN_LANE, 32'h0, "TURN_LANE after a core reset");
     queue_expect(ADDR_CAPTURE_BUNCH, 32'h0, "CAPTURE_BUNCH after a core reset");
+    queue_expect(ADDR_GROW_TURNS, 32'h0, "GROW_TURNS after a core reset");
     queue_expect(ADDR_FILL_MASK, 32'h0, "FILL_MASK0 after a core reset");
     queue_expect(ADDR_FILL_MASK + 16'd12, 32'h0, "FILL_MASK12 after a core reset");
     for (int lane = 0; lane < 4; lane++) begin
@@ -2778,6 +2900,105 @@
     note($sformatf("%0d sample reset trials, %0d kick words checked", TRIALS, matched_count));
   endtask
 
+  // FLUSH AT THE SAMPLE FIFO'S READ REGISTER
+  // The lanes are ready and the fill mask is all ones, and words stream at every sample edge with a
+  // marker every 30 words, so the distributor stays in SYNC, deals nothing and its quiet count
+  // stands at 47. The last word before the flush, M, is a marker (case a) or a plain word (case b).
+  // Its write reaches the read side's synchronizer at core edge c, and sample_rst_n falls half a
+  // core cycle later, so the flush asserts at edge c + 2, the edge that loads M into the FIFO's read
+  // register (top cycle 1). M is lost inside the flushed FIFO: it is neither dealt nor counted, and
+  // the quiet count goes on. A regular beam starts after the release, and its first marker, well
+  // over 48 core cycles after the last word dealt, is dealt with its whole turn. DROP_COUNT and
+  // MARKER_ERRORS read as the model's, which never sees M.
+  localparam int IRREGULAR_SPACING = 30;
+  localparam int IRREGULAR_WORDS = 140;
+
+  task automatic flush_at_read(input bit on_marker);
+    string   label;
+    int      first;
+    int      lost;
+    int      beam;
+    int      mark;
+    int      fifo_edge;
+    bit      close;
+    realtime last_time;
+    realtime fall;
+
+    if (on_marker) begin
+      label = "case (a), flush as the sample FIFO's read register takes a marker";
+    end else begin
+      label = "case (b), flush as the sample FIFO's read register takes a plain word";
+    end
+    pulse_core_reset(CORE_RESET_MIN);
+    wait_ready_quietly();
+    configure_stateless(1'b1, 12, 4);
+    for (int word = 0; word < 13; word++) begin
+      queue_write(ADDR_FILL_MASK + 16'(word), 32'hFFFF_FFFF);
+    end
+    run_ops();
+
+    start_generated(CHECK_EXACT, 0);
+    first = words_sent;
+    for (int k = 1; k * IRREGULAR_SPACING < IRREGULAR_WORDS + 80; k++) begin
+      marker_force[first + k * IRREGULAR_SPACING] = 1'b1;
+    end
+    stream_on = 1'b1;
+    wait_words(first + IRREGULAR_WORDS);
+
+    // The stream runs without a gap, so each later word follows one sample period after the last.
+    // A word is written into the FIFO one sample edge after the edge that samples it.
+    last_time = word_time[words_sent - 1];
+    lost = -1;
+    for (int index = words_sent + 4; index < words_sent + 40; index++) begin
+      realtime write_time;
+      write_time = last_time + real'(index - words_sent + 2) * SAMPLE_PERIOD;
+      fifo_edge = core_edge_at(write_time, close);
+      if (!close) begin
+        lost = index;
+        break;
+      end
+    end
+    if (lost < 0) begin
+      fail($sformatf("bench stimulus: %s: no word's FIFO write lies clear of the core edges", label));
+      stream_on = 1'b0;
+      return;
+    end
+    marker_force[lost] = on_marker;
+    fifo_lost_word = lost;
+    wait_words(lost + 1);
+    stream_on = 1'b0;
+    fall = CORE_PHASE + (real'(fifo_edge) + 0.5) * core_period;
+    if (word_time[lost] + SAMPLE_PERIOD > fall - 0.5 * core_period) begin
+      fail($sformatf("bench stimulus: %s: word %0d was not sent as planned", label, lost));
+    end
+    wait_until(fall);
+    pulse_sample_reset(SAMPLE_RESET_MIN);
+    fifo_lost_word = -1;
+    marker_force.delete();
+
+    // The write side leaves its reset two sample edges after the release.
+    repeat (3) begin
+      @(posedge sample_clk);
+    end
+    start_generated(CHECK_EXACT, 0);
+    beam = words_sent;
+    mark = resume_word.size();
+    stream_until(beam + 2 * TURN_WORDS + 2);
+    drain();
+    check_dealt_all(label);
+    if (resume_word.size() <= mark) begin
+      fail($sformatf("%s: dealing did not resume", label));
+    end else if (resume_word[mark] != beam) begin
+      fail($sformatf("%s: dealing resumed at word %0d, expected the new beam's first marker, word %0d", label,
+                     resume_word[mark], beam));
+    end
+    reg_expect(ADDR_DROP_COUNT, dm_drops, $sformatf("DROP_COUNT after the %s", label));
+    reg_expect(ADDR_MARKER_ERRORS, dm_errors, $sformatf("MARKER_ERRORS after the %s", label));
+    note($sformatf("%s: word %0d lost in the FIFO, dealing resumed at word %0d, %0d words dropped, %0d marker errors",
+                   label, lost, beam, dm_drops, dm_errors));
+  endtask
+
+
   // RUN: RESET_REG
   task automatic reg_reset_trial(input logic write, input logic [15:0] address, input logic [31:0] old_value,
                                  input logic [31:0] new_value, input int cycle);
@@ -3044,9 +3265,19 @@
   localparam int STOP_D_LO = 8;
   localparam int STOP_D_HI = 28;
 
+  // The completed count of CAPTURE_STATUS stays below 10 in every run: a buffer takes 256 dealt
+  // turns of 104 words, 213 us at the sample period, and each run ends within its 2 ms watchdog.
+  // Bit 28 counts buffer 4096: 1,048,576 captures, 873 ms of stream or 131 million core cycles,
+  // 48 to 73 minutes at the bench's 0.2 to 0.3 ms a second against 40 s for all runs, and still
+  // 294 ms with one capture for each write of CAPTURE_BUNCH, 280 ns apart at best. The bench may
+  // not set the count inside the design. Holding scan_en at 1 opens the count's clock gate and
+  // steps the count every core cycle only before the scan chains are stitched; the routed top
+  // shifts its chains instead, and scan_en is 0 in the functional mode. The capture restart test
+  // (make capture-restart) reads each field bit at 1 in a second decoder.
   task automatic expect_capture_state(input string label);
-    reg_expect(ADDR_CAPTURE_CTRL, {30'h0, capture_single_shadow, capture_on_shadow}, {label, ", CAPTURE_CTRL"});
-    reg_expect(ADDR_STATUS, {29'h0, capture_on_shadow, dm_state == DEAL_DEAL, 1'b1}, {label, ", STATUS"});
+    reg_expect(ADDR_CAPTURE_CTRL, {29'h0, capture_grow_shadow, capture_single_shadow, capture_on_shadow},
+               {label, ", CAPTURE_CTRL"});
+    reg_expect(ADDR_STATUS, {28'h0, grow_active(), capture_on_shadow, dm_state == DEAL_DEAL, 1'b1}, {label, ", STATUS"});
     reg_expect(ADDR_CAPTURE_STATUS, {capture_completed_shadow, 7'h0, capture_active_shadow, 8'(capture_index_shadow)},
                {label, ", CAPTURE_STATUS"});
   endtask
@@ -3074,6 +3305,10 @@
   // Every other reg_clk edge lies 0.196 ns ahead of a core edge and is not used, so the usable edges
   // are 11 core periods apart, and a given d can need a start up to 2 us later.
   function automatic bit plan_timed_turn(input int d, output realtime send, output realtime take);
+    return plan_timed_word(SINGLE_WORD, d, send, take);
+  endfunction
+
+  function automatic bit plan_timed_word(input int word, input int d, output realtime send, output realtime take);
     realtime first_send;
     first_send = SAMPLE_PHASE + SAMPLE_HALF + SAMPLE_PERIOD * $ceil(($realtime + 20.0 - SAMPLE_PHASE - SAMPLE_HALF) /
                                                                     SAMPLE_PERIOD);
@@ -3082,7 +3317,7 @@
       int      word_core;
       bit      close;
       send = first_send + real'(delay) * SAMPLE_PERIOD;
-      target_edge = send + SAMPLE_HALF + real'(SINGLE_WORD) * SAMPLE_PERIOD;
+      target_edge = send + SAMPLE_HALF + real'(word) * SAMPLE_PERIOD;
       word_core = core_edge_at(target_edge, close);
       if (close) begin
         continue;
@@ -3261,6 +3496,492 @@
     expect_entries(1'b0, 0, 2, "capture after a core reset");
   endtask
 
+  // RUN: MARKERS, GROW-DAMP
+  // A timed start streams two turns from a paused stream, with the CAPTURE_CTRL write taken d core
+  // edges after the sample edge of a chosen word. The phase starts at the second turn's marker or
+  // at the next one, so the kick words of the second turn are checked against both outcomes, and
+  // the whole turn must take the same one. Bunch 2 is in the marker word, and bunch 241 in word 60,
+  // far enough from both markers for every start near it to meet the next one.
+  localparam int GROW_MARKER_BUNCH = 2;
+  localparam int GROW_WORD_BUNCH = 241;
+  localparam int GROW_WORD = 60;
+  localparam int MARKER_D_LO = 4;
+  localparam int MARKER_D_HI = 30;
+
+  task automatic expect_grow_entries(input logic buffer, input int turns, input string label);
+    for (int index = 0; index < turns; index++) begin
+      if (capture_buffer_shadow[buffer][index][15:0] != 16'h0) begin
+        fail($sformatf("bench model: %s: entry %0d of an open-loop turn kicks %04h", label, index,
+                       capture_buffer_shadow[buffer][index][15:0]));
+      end
+    end
+    expect_entries(buffer, 0, turns + 1, label);
+  endtask
+
+  task automatic grow_timed_start(input int word, input int d, input logic [31:0] control, output bit started);
+    realtime send;
+    realtime take;
+    realtime taken;
+    int      marker;
+    int      differing;
+    int      other;
+    started = 1'b0;
+    if (!plan_timed_word(word, d, send, take)) begin
+      fail($sformatf("bench stimulus: no start of the stream puts a write at d = %0d from word %0d", d, word));
+      return;
+    end
+    marker = words_sent;
+    wait_until(send - SAMPLE_HALF);
+    fork
+      reg_write_launched(take - REG_HALF, ADDR_CAPTURE_CTRL, control, taken);
+      begin
+        // The bench takes the write as landed from the first word on, which the first marker
+        // has passed, and holds the capture entries of the second turn until the outcome is known.
+        stream_until(marker + 1);
+        capture_expect.delete();
+        capture_index_shadow = 0;
+        capture_on_shadow = control[0];
+        capture_single_shadow = control[1];
+        capture_grow_shadow = control[2];
+        capture_waiting = 1'b1;
+        grow_armed = 1'b1;
+        capture_hold = 1'b1;
+        capture_held.delete();
+        grow_trial_first = marker + TURN_WORDS;
+        stream_until(marker + 2 * TURN_WORDS);
+      end
+    join
+    drain();
+    grow_trial_first = -1;
+    capture_hold = 1'b0;
+    if (word_time[marker] - send - SAMPLE_HALF > 0.001 || send + SAMPLE_HALF - word_time[marker] > 0.001 ||
+        taken - take > 0.001 || take - taken > 0.001) begin
+      fail($sformatf("bench stimulus: timed start at d = %0d from word %0d started late", d, word));
+    end
+
+    differing = 0;
+    other = 0;
+    for (int index = marker + TURN_WORDS; index < marker + 2 * TURN_WORDS; index++) begin
+      if (word_alt_valid[index]) begin
+        differing++;
+        other += word_alt_hit[index];
+      end
+    end
+    if (differing < TURN_WORDS / 2) begin
+      fail($sformatf("bench stimulus: only %0d kick words tell the outcomes of a timed start apart", differing));
+    end
+    if (other != 0 && other != differing) begin
+      fail($sformatf("a start at d = %0d from word %0d sent %0d of %0d kick words of the turn closed-loop", d, word,
+                     other, differing));
+    end
+    started = other == 0;
+    if (started) begin
+      foreach (capture_held[k]) begin
+        capture_write(capture_held[k]);
+      end
+    end else begin
+      grow_armed = 1'b1;
+      grow_remaining = 0;
+      capture_waiting = 1'b1;
+    end
+    capture_held.delete();
+  endtask
+
+  // The phase of one turn from a timed start, and its two capture entries.
+  task automatic grow_trial(input int word, input int d, input bit bunch_word, output bit started);
+    logic buffer;
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+    buffer = capture_active_shadow;
+    grow_timed_start(word, d, 32'h5, started);
+    stream_turns(started ? 1 : 2);
+    expect_capture_state($sformatf("after a timed start at d = %0d", d));
+    expect_grow_entries(buffer, 1, $sformatf("timed start at d = %0d from %s", d,
+                                             bunch_word ? "the captured word" : "the marker"));
+  endtask
+
+  task automatic grow_start_sweeps();
+    bit started [MARKER_D_HI + 1];
+    int d_start;
+
+    // start against the marker, with the captured bunch in the marker word
+    reg_write(ADDR_CAPTURE_BUNCH, GROW_MARKER_BUNCH);
+    reg_write(ADDR_GROW_TURNS, 32'd1);
+    d_start = MARKER_D_LO - 1;
+    for (int d = MARKER_D_LO; d <= MARKER_D_HI; d++) begin
+      grow_trial(TURN_WORDS, d, 1'b0, started[d]);
+      if (started[d]) begin
+        d_start = d;
+      end
+    end
+    for (int d = MARKER_D_LO; d <= MARKER_D_HI; d++) begin
+      if (started[d] != (d <= d_start)) begin
+        fail($sformatf("a start at d = %0d from the marker %s the phase at it, but one at d = %0d did", d,
+                       started[d] ? "began" : "did not begin", d_start));
+      end
+    end
+    if (d_start < MARKER_D_LO + 2 || d_start > MARKER_D_HI - 2) begin
+      fail($sformatf("bench stimulus: the start trials put the marker at d = %0d, too near their ends", d_start));
+    end
+    note($sformatf("grow-damp: a start at d = %0d from the marker is the last that starts the phase there", d_start));
+
+    // start against the captured word of the turn before the marker, whose capture must be dropped
+    reg_write(ADDR_CAPTURE_BUNCH, GROW_WORD_BUNCH);
+    for (int d = STOP_D_LO; d <= STOP_D_HI; d++) begin
+      bit at_marker;
+      grow_trial(GROW_WORD, d, 1'b1, at_marker);
+      if (!at_marker) begin
+        fail($sformatf("a start at d = %0d from the captured word missed the next marker", d));
+      end
+    end
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+  endtask
+
+  // FLUSH AGAINST THE START FLAG
+  // A start is armed with the stream paused at a marker, and sample_rst_n falls at one of 17 points a
+  // quarter core cycle apart, from two core cycles before the mask stage (top cycle 17) of that marker
+  // word to two after it. The marker is written into the sample FIFO at the sample edge after the
+  // one that samples it, and its pointer passes two core flops, so the read register takes it at the
+  // third core edge after that write, the edge that ends top cycle 1. The mask stage begins 15 core
+  // edges later. The marker is sent where that write lies clear of every core edge.
+  // The flush either meets the start flag before the capture has taken it, and the phase starts
+  // again at the next dealt marker, or after, and the phase ends while the capture goes on. STATUS[3]
+  // read after the flush tells the two apart before the next marker is sent. The kick words, the
+  // capture entries and CAPTURE_STATUS are then checked against that outcome, and the outcome must
+  // change once along the sweep. GROW_TURNS takes 1, 2 and 3 in turn.
+  localparam int FLUSH_POINTS = 17;
+  localparam int FLUSH_TURNS = 5;
+
+  function automatic realtime plan_flush_marker(output realtime mask_stage);
+    realtime send;
+    send = SAMPLE_PHASE + SAMPLE_HALF + SAMPLE_PERIOD * $ceil(($realtime + 20.0 - SAMPLE_PHASE - SAMPLE_HALF) /
+                                                              SAMPLE_PERIOD);
+    for (int delay = 0; delay < 16; delay++) begin
+      int fifo_edge;
+      bit close;
+      fifo_edge = core_edge_at(send + SAMPLE_HALF + SAMPLE_PERIOD, close);
+      if (!close) begin
+        mask_stage = CORE_PHASE + real'(fifo_edge + 2 + 15) * core_period;
+        return send;
+      end
+      send += SAMPLE_PERIOD;
+    end
+    fail("bench stimulus: no marker send puts its sample FIFO write clear of the core edges");
+    mask_stage = send;
+    return send;
+  endfunction
+
+  task automatic grow_flush_trial(input int turns, input int point, output bit restarted);
+    string       label;
+    logic        buffer;
+    logic [31:0] status;
+    realtime     send;
+    realtime     mask_stage;
+    int          marker;
+
+    label = $sformatf("flush at %0d/4 core cycles from the mask stage, GROW_TURNS %0d", point - 8, turns);
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+    reg_write(ADDR_GROW_TURNS, turns);
+    buffer = capture_active_shadow;
+    reg_write(ADDR_CAPTURE_CTRL, 32'h5);
+
+    send = plan_flush_marker(mask_stage);
+    marker = words_sent;
+    capture_hold = 1'b1;
+    capture_held.delete();
+    wait_until(send - SAMPLE_HALF);
+    stream_on = 1'b1;
+    wait_until(mask_stage + real'(point - 8) * core_period / 4.0);
+    pulse_sample_reset(SAMPLE_RESET_MIN);
+    deal_queue.delete();
+    reg_read(ADDR_STATUS, status);
+    restarted = status[3];
+    if ({status[31:4], status[2:0]} != 31'h5) begin
+      fail($sformatf("%s: STATUS read %08h after the flush", label, status));
+    end
+    if (words_sent > marker + TURN_WORDS) begin
+      fail($sformatf("bench stimulus: %s: the next marker was sent before STATUS was read", label));
+    end
+
+    // The shadow has started the phase at the marker and ended it at the flush. A restart puts it
+    // back into the wait and drops the entry it held for the marker.
+    if (restarted) begin
+      grow_armed = 1'b1;
+      grow_remaining = 0;
+      capture_waiting = 1'b1;
+    end else begin
+      foreach (capture_held[k]) begin
+        capture_write(capture_held[k]);
+      end
+    end
+    capture_held.delete();
+    capture_hold = 1'b0;
+
+    stream_until(marker + FLUSH_TURNS * TURN_WORDS);
+    drain();
+    check_dealt_all(label);
+    expect_capture_state(label);
+    if (capture_index_shadow == 0) begin
+      fail($sformatf("bench model: %s: the capture recorded nothing", label));
+    end
+    expect_grow_entries(buffer, restarted ? turns : 1, label);
+  endtask
+
+  task automatic grow_flush_sweep();
+    bit restarted [FLUSH_POINTS];
+    int last_restart;
+
+    reg_write(ADDR_CAPTURE_BUNCH, GROW_MARKER_BUNCH);
+    last_restart = -1;
+    for (int point = 0; point < FLUSH_POINTS; point++) begin
+      grow_flush_trial(1 + point % 3, point, restarted[point]);
+      if (restarted[point]) begin
+        last_restart = point;
+      end
+    end
+    for (int point = 0; point < FLUSH_POINTS; point++) begin
+      if (restarted[point] != (point <= last_restart)) begin
+        fail($sformatf("a flush at %0d/4 core cycles from the mask stage %s the phase, but one at %0d/4 did", point - 8,
+                       restarted[point] ? "restarted" : "did not restart", last_restart - 8));
+      end
+    end
+    if (last_restart < 0 || last_restart == FLUSH_POINTS - 1) begin
+      fail("bench stimulus: the flush sweep did not cross the capture's start flag");
+    end else begin
+      note($sformatf("grow-damp: a flush up to %0d/4 core cycles from the mask stage of the marker restarts the phase",
+                     last_restart - 8));
+    end
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+  endtask
+
+  // A start with the stream paused at a marker, STATUS read right after it, and the phase streamed.
+  task automatic grow_plain(input int turns, input int bunch, input logic [31:0] control, input string label);
+    logic buffer;
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+    reg_write(ADDR_CAPTURE_BUNCH, bunch);
+    reg_write(ADDR_GROW_TURNS, turns);
+    buffer = capture_active_shadow;
+    reg_write(ADDR_CAPTURE_CTRL, control);
+    expect_capture_state({label, ", right after the start"});
+    if (turns == 0) begin
+      stream_until(words_sent + 1);
+      drain();
+      expect_capture_state({label, ", after the marker"});
+      stream_until(words_sent + TURN_WORDS - 1);
+      drain();
+    end else begin
+      stream_turns(turns);
+      expect_capture_state({label, ", before the marker that ends the phase"});
+      if (!grow_active()) begin
+        fail($sformatf("bench model: %s ended before its last marker", label));
+      end
+    end
+    stream_turns(1);
+    expect_capture_state({label, ", at the end"});
+    if (grow_active()) begin
+      fail($sformatf("bench model: %s did not end", label));
+    end
+    expect_grow_entries(buffer, turns, label);
+  endtask
+
+  task automatic run_grow_damp();
+    logic buffer;
+
+    pulse_core_reset(CORE_RESET_MIN);
+    wait_ready_quietly();
+    configure_stateless(1'b0, 104, 0);
+    start_generated(CHECK_EXACT, 0);
+    stream_turns(1);
+    check_dealt_all("grow-damp set-up");
+
+    // whole phases, with every kick word checked
+    grow_plain(1, GROW_MARKER_BUNCH, 32'h5, "GROW_TURNS 1");
+    grow_plain(5, SINGLE_BUNCH, 32'h5, "GROW_TURNS 5");
+    grow_plain(0, GROW_MARKER_BUNCH, 32'h5, "GROW_TURNS 0");
+    grow_plain(0, SINGLE_BUNCH, 32'h7, "GROW_TURNS 0 with single capture");
+    grow_plain(255, SINGLE_BUNCH, 32'h5, "GROW_TURNS 255");
+
+    // GROW_TURNS written during the phase, taken by the next start only
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+    reg_write(ADDR_GROW_TURNS, 32'd4);
+    buffer = capture_active_shadow;
+    reg_write(ADDR_CAPTURE_CTRL, 32'h5);
+    stream_turns(2);
+    reg_write(ADDR_GROW_TURNS, 32'd1);
+    stream_turns(1);
+    reg_write(ADDR_GROW_TURNS, 32'd2);
+    stream_turns(2);
+    expect_capture_state("GROW_TURNS written in the phase");
+    expect_grow_entries(buffer, 4, "GROW_TURNS written in the phase");
+    grow_plain(2, SINGLE_BUNCH, 32'h5, "the start after GROW_TURNS was written in the phase");
+
+    // bit 2 at 0, and set while enabled, stream as release 1.4
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+    reg_write(ADDR_GROW_TURNS, 32'd3);
+    reg_write(ADDR_CAPTURE_CTRL, 32'h1);
+    expect_capture_state("capture with bit 2 at 0");
+    stream_turns(1);
+    reg_write(ADDR_CAPTURE_CTRL, 32'h5);
+    expect_capture_state("bit 2 written while enabled");
+    stream_turns(2);
+    expect_capture_state("two turns after bit 2 was written while enabled");
+    expect_entries(capture_active_shadow, 0, 3, "capture with bit 2 set while enabled");
+
+    // early ends: CAPTURE_CTRL cleared, a flush in the phase and in the wait, a core reset
+    grow_early_ends();
+    grow_start_sweeps();
+    grow_flush_sweep();
+    grow_wait_cleared(8'd12, 32'h5, 32'h0, 32'h1);
+    grow_wait_cleared(8'd3, 32'h7, 32'h2, 32'h3);
+    check_dealt_all("grow-damp");
+  endtask
+
+  // PLAIN START AFTER A CLEARED WAIT
+  // A grow-damp start waits with the stream paused at a marker, a cleared enable ends the wait, and
+  // a plain start follows. The beam then runs with the fill mask all ones, so every kick word is
+  // compared with the closed-loop kicks, and enough of them must be nonzero to show a zeroed turn.
+  task automatic grow_status_bit(input logic expected, input string label);
+    logic [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    if (status[3] !== expected) begin
+      fail($sformatf("%s: STATUS read %08h, bit 3 expected %0b", label, status, expected));
+    end
+  endtask
+
+  task automatic grow_wait_cleared(input logic [7:0] turns, input logic [31:0] grow_control,
+                                   input logic [31:0] clear_control, input logic [31:0] plain_control);
+    string label;
+    logic  buffer;
+    int    matched;
+    int    nonzero;
+
+    label = $sformatf("plain start %0h after a grow-damp wait cleared by %0h, GROW_TURNS %0d", plain_control,
+                      clear_control, turns);
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+    for (int word = 0; word < 13; word++) begin
+      queue_write(ADDR_FILL_MASK + 16'(word), 32'hFFFF_FFFF);
+    end
+    run_ops();
+    reg_write(ADDR_GROW_TURNS, {24'h0, turns});
+    reg_write(ADDR_CAPTURE_BUNCH, SINGLE_BUNCH);
+    reg_write(ADDR_CAPTURE_CTRL, grow_control);
+    grow_status_bit(1'b1, {label, ", in the wait"});
+    reg_write(ADDR_CAPTURE_CTRL, clear_control);
+    grow_status_bit(1'b0, {label, ", after the wait was cleared"});
+
+    buffer = capture_active_shadow;
+    reg_write(ADDR_CAPTURE_CTRL, plain_control);
+    grow_status_bit(1'b0, {label, ", after the plain start"});
+    expect_capture_state({label, ", right after the plain start"});
+
+    matched = matched_count;
+    nonzero = matched_nonzero;
+    stream_turns(int'(turns) + 1);
+    expect_capture_state({label, ", after the beam"});
+    if (matched_count - matched < (int'(turns) + 1) * TURN_WORDS || matched_nonzero - nonzero < TURN_WORDS / 2) begin
+      fail($sformatf("%s: %0d kick words checked, %0d of them nonzero", label, matched_count - matched,
+                     matched_nonzero - nonzero));
+    end
+    expect_entries(buffer, 0, int'(turns) + 1, label);
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+  endtask
+
+  // A single grow-damp capture written while word 20 of a turn is at the sample port, with a flush
+  // of 40 ns from the acknowledge of that write.
+  task automatic grow_single_flush();
+    logic        buffer;
+    logic [15:0] completed;
+    logic [31:0] result;
+    logic        aborted;
+    int          first;
+
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+    for (int word = 0; word < 13; word++) begin
+      queue_write(ADDR_FILL_MASK + 16'(word), 32'hFFFF_FFFF);
+    end
+    run_ops();
+    reg_write(ADDR_GROW_TURNS, 32'd5);
+    reg_write(ADDR_CAPTURE_BUNCH, SINGLE_BUNCH);
+    buffer = capture_active_shadow;
+    completed = capture_completed_shadow;
+
+    first = words_sent;
+    stream_on = 1'b1;
+    wait_words(first + 21);
+    ack_flush_length = 40.0;
+    ack_flush_armed = 1'b1;
+    reg_access(1'b1, ADDR_CAPTURE_CTRL, 32'h7, result, aborted);
+    wait (!ack_flush_armed);
+    if (aborted || ack_flush_word >= first + TURN_WORDS) begin
+      fail("bench stimulus: the flush after the single grow-damp start did not precede the next marker");
+    end
+    stream_until(first + 270 * TURN_WORDS);
+    drain();
+    check_dealt_all("single grow-damp capture after a flush in the wait");
+    if (capture_on_shadow || capture_completed_shadow != completed + 16'd1) begin
+      fail("bench model: the single grow-damp capture after a flush did not complete its buffer");
+    end
+    expect_capture_state("single grow-damp capture after a flush in the wait");
+    expect_grow_entries(buffer, 5, "single grow-damp capture after a flush in the wait");
+    expect_entries(buffer, 6, 250, "single grow-damp capture after a flush in the wait");
+  endtask
+
+  task automatic grow_early_ends();
+    logic buffer;
+
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+    reg_write(ADDR_CAPTURE_BUNCH, SINGLE_BUNCH);
+    reg_write(ADDR_GROW_TURNS, 32'd5);
+    reg_write(ADDR_CAPTURE_CTRL, 32'h5);
+    stream_turns(2);
+    stream_until(words_sent + 40);
+    drain();
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+    expect_capture_state("phase ended by clearing CAPTURE_CTRL");
+    stream_until(words_sent + TURN_WORDS - 40);
+    drain();
+    stream_turns(1);
+
+    reg_write(ADDR_CAPTURE_CTRL, 32'h5);
+    stream_turns(2);
+    stream_until(words_sent + 40);
+    drain();
+    pulse_sample_reset(SAMPLE_RESET_MIN);
+    expect_capture_state("phase ended by a flush");
+    stream_until(words_sent + TURN_WORDS - 40);
+    stream_turns(2);
+    expect_capture_state("two turns after a flush ended the phase");
+
+    // A flush in the wait keeps the start armed, and the phase begins at the next dealt marker.
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+    buffer = capture_active_shadow;
+    reg_write(ADDR_CAPTURE_CTRL, 32'h5);
+    pulse_sample_reset(SAMPLE_RESET_MIN);
+    expect_capture_state("flush in the wait for the marker");
+    stream_turns(3);
+    expect_capture_state("three turns after a flush in the wait");
+    stream_turns(3);
+    expect_capture_state("phase after a flush in the wait");
+    expect_grow_entries(buffer, 5, "phase after a flush in the wait");
+
+    grow_single_flush();
+
+    reg_write(ADDR_CAPTURE_CTRL, 32'h0);
+    reg_write(ADDR_CAPTURE_CTRL, 32'h5);
+    stream_turns(2);
+    check_dealt_all("phase before a core reset");
+    pulse_core_reset(CORE_RESET_MIN);
+    reg_expect(ADDR_STATUS, 32'h0, "STATUS in the first cycle after a core reset in the phase");
+    wait_ready_quietly();
+    expect_capture_state("after a core reset in the phase");
+    reg_expect(ADDR_GROW_TURNS, 32'h0, "GROW_TURNS after a core reset in the phase");
+    configure_stateless(1'b0, 104, 0);
+    reg_write(ADDR_CAPTURE_BUNCH, SINGLE_BUNCH);
+    reg_write(ADDR_CAPTURE_CTRL, 32'h1);
+    start_generated(CHECK_EXACT, 0);
+    stream_turns(2);
+    expect_capture_state("capture after a core reset in the phase");
+  endtask
+
   // RUNS
   // Each run is a process of its own, started by name, to keep every compiled process small.
   localparam string RUN_NAMES [13] = '{"workload", "turn_lane", "markers", "capture", "regs", "collide",
@@ -3289,6 +4010,7 @@
     wait (run_selected == 3);
     run_case("markers", 1'b0);
     marker_segment();
+    run_grow_damp();
     run_finished = 1'b1;
   end
 
@@ -3298,6 +4020,8 @@
     run_case("capture", 1'b0);
     pulse_core_reset(CORE_RESET_MIN);
     run_case("cov_limit", 1'b0);
+    pulse_core_reset(CORE_RESET_MIN);
+    run_case("grow_damp", 1'b0);
     run_finished = 1'b1;
   end
 
@@ -3334,6 +4058,8 @@
     #(0.5);
     wait (run_selected == 9);
     run_reset_sample();
+    flush_at_read(1'b1);
+    flush_at_read(1'b0);
     run_finished = 1'b1;
   end
 
@@ -3416,6 +4142,7 @@
     idle_left = 0;
     cross_word = -1;
     cross_data = '0;
+    fifo_lost_word = -1;
     stateless_warned = 1'b0;
     rdata_held = 1'b0;
     ack_rose = 1'b0;
@@ -3425,7 +4152,9 @@
     core_release_time = 0.0;
     armed_kind = 0;
     armed_done = 1'b1;
+    ack_flush_armed = 1'b0;
     capture_written = '{default: '{default: 1'b0}};
+    grow_trial_first = -1;
     core_reset_shadow();
 
     core_rst_n = 1'b0;
