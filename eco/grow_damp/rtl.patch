diff -ru a/rtl/bbf_capture.sv b/rtl/bbf_capture.sv
--- a/rtl/bbf_capture.sv
+++ b/rtl/bbf_capture.sv
@@ -1,4 +1,7 @@
 // Capture of one bunch's innovation and kick into two alternating buffers.
+// rst_n is the capture's own core reset, which asserts at a core edge: every flop that drives an
+// enable, write enable or address pin of the buffers changes only at core edges, so a core reset
+// leaves the buffers as they were, the entry being written included.
 module bbf_capture (
   input  logic        clk,
   input  logic        rst_n,
@@ -6,7 +9,9 @@
 
   input  logic        enable,
   input  logic        restart,          // enable written to 1 while it was 0
+  input  logic        grow_start,       // a restart with CAPTURE_CTRL[2] = 1
   input  logic        in_valid,
+  input  logic        in_start,         // the open-loop phase starts at this word
   input  logic [31:0] in_data,
 
   input  logic        read_request,     // held until read_ack
@@ -17,18 +22,29 @@
   output logic [7:0]  write_index,
   output logic        active_buffer,
   output logic [15:0] completed,
-  output logic        completing        // this cycle writes entry 255
+  output logic        completing,       // this cycle writes entry 255
+  output logic        waiting           // a grow-damp start waits for its start flag
 );
 
   // INPUT REGISTER
+  // After a grow-damp start the capture takes no word until the start flag of the open-loop phase,
+  // which the merge sends with the marker word, so that entry 0 is the bunch's first open-loop
+  // turn. The words already on their way in the start cycle are dropped too. A cleared enable
+  // ends the wait, so that the merge cannot arm the phase again from it at a later plain start.
   logic        pending;
   logic [31:0] pending_data;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending <= 1'b0;
+      waiting <= 1'b0;
     end else begin
-      pending <= in_valid;
+      pending <= in_valid && (in_start || !(waiting || grow_start));
+      if (restart) begin
+        waiting <= grow_start;
+      end else if (in_start || !enable) begin
+        waiting <= 1'b0;
+      end
     end
   end
 
diff -ru a/rtl/bbf_distributor.sv b/rtl/bbf_distributor.sv
--- a/rtl/bbf_distributor.sv
+++ b/rtl/bbf_distributor.sv
@@ -25,6 +25,8 @@
 
   output logic        word_valid,       // side-band, in step with the merge transport register
   output logic        word_turn,
+  output logic        next_valid,       // word_valid and word_turn one cycle ahead
+  output logic        next_turn,
   output logic [1:0]  word_rotation
 );
 
@@ -211,6 +213,8 @@
 
   assign word_valid    = valid_line[SIDE_DELAY-1];
   assign word_turn     = turn_line[SIDE_DELAY-1];
+  assign next_valid    = valid_line[SIDE_DELAY-2];
+  assign next_turn     = turn_line[SIDE_DELAY-2];
   assign word_rotation = rotation_line[2*SIDE_DELAY-1 -: 2];
 
 endmodule
diff -ru a/rtl/bbf_kick_merge.sv b/rtl/bbf_kick_merge.sv
--- a/rtl/bbf_kick_merge.sv
+++ b/rtl/bbf_kick_merge.sv
@@ -1,4 +1,5 @@
-// Merge of the four lanes' kicks into position order, with the fill mask.
+// Merge of the four lanes' kicks into position order, with the fill mask and the grow-damp
+// open-loop phase.
 module bbf_kick_merge (
   input  logic         clk,
   input  logic         rst_n,
@@ -12,6 +13,8 @@
 
   input  logic         word_valid,
   input  logic         word_turn,
+  input  logic         next_valid,      // word_valid and word_turn one cycle ahead
+  input  logic         next_turn,
   input  logic [1:0]   word_rotation,
 
   input  logic         mask_we,
@@ -19,8 +22,16 @@
   input  logic [31:0]  mask_wdata,
   output logic [31:0]  mask_rdata,
 
+  input  logic         grow_we,         // GROW_TURNS written
+  input  logic         grow_start,      // capture started with CAPTURE_CTRL[2] = 1
+  input  logic         capture_enable,  // CAPTURE_CTRL[0]
+  input  logic         capture_waiting, // the capture waits for the start flag
+  output logic [7:0]   grow_turns,      // GROW_TURNS
+  output logic         grow_active,     // STATUS[3]
+
   input  logic [8:0]   capture_bunch,
   output logic         capture_valid,
+  output logic         capture_start,   // the open-loop phase starts at this word
   output logic [31:0]  capture_data,    // {innovation, masked kick}
 
   output logic         out_valid,
@@ -83,6 +94,69 @@
     lane_innov <= kick_innov;
   end
 
+  // OPEN-LOOP PHASE
+  // A grow-damp start arms the phase, which begins at the next dealt turn marker and sends every
+  // kick as 0 for GROW_TURNS dealt turns. It ends early, and the fill mask applies again, when
+  // CAPTURE_CTRL[0] reads 0 (cleared, or a single capture stopped) and at a flush or a core reset.
+  // A start that has not reached the capture stays armed through a flush: while the capture waits
+  // and no start flag is on its way to it (armed, start_stage or capture_start), the start is
+  // armed again, so the phase and the capture begin at the first marker dealt after the flush.
+  // The phase follows the words as they enter the mask stage, by the distributor's side-band one
+  // cycle ahead (next_valid, next_turn), and its decision for each word is registered beside the
+  // word's mask bits. The gate thus acts after the mask stage's registers and hangs on registers
+  // only, so that nothing is added behind the bunch mux on the kick return from the lanes.
+  logic       write;
+  logic       marker;                   // the word entering the mask stage is a dealt turn marker
+  logic       armed;
+  logic       armed_now;
+  logic       start_lost;               // the capture waits, and no start flag is on its way
+  logic       phase_start;
+  logic [7:0] remaining;                // open-loop turns left, the current one included
+  logic       open_next;
+  logic       open_loop;                // the word at the mask stage is sent as 0
+  logic       start_stage;              // the word at the mask stage starts the phase
+
+  assign write       = word_valid && &lane_valid;
+  assign marker      = next_valid && next_turn;
+  assign start_lost  = capture_waiting && capture_enable && !armed && !start_stage && !capture_start;
+  assign armed_now   = armed || grow_start || start_lost;
+  assign phase_start = armed_now && marker;
+  assign open_next   = capture_enable && (phase_start ? grow_turns != 8'd0
+                                                      : remaining != 8'd0 && !(marker && remaining == 8'd1));
+  assign grow_active = armed || start_lost || remaining != 8'd0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      grow_turns <= '0;
+    end else if (grow_we) begin
+      grow_turns <= mask_wdata[7:0];
+    end
+  end
+
+  // A flush also follows a core reset, so it clears the phase at both.
+  always_ff @(posedge clk or negedge flush_n) begin
+    if (!flush_n) begin
+      armed       <= 1'b0;
+      remaining   <= '0;
+      open_loop   <= 1'b0;
+      start_stage <= 1'b0;
+    end else begin
+      open_loop   <= open_next;
+      start_stage <= phase_start;
+      if (!capture_enable) begin
+        armed     <= 1'b0;
+        remaining <= '0;
+      end else begin
+        armed <= armed_now && !marker;
+        if (phase_start) begin
+          remaining <= grow_turns;
+        end else if (marker && remaining != 8'd0) begin
+          remaining <= remaining - 8'd1;
+        end
+      end
+    end
+  end
+
   // MASK PER LANE
   // Lane p holds global bunches 4k + p, so each lane selects from its own 104 mask bits.
   // The select is taken from the lane's bunch port and registered with the transport stage,
@@ -103,7 +177,7 @@
     end
 
     assign keep_next[p] = lane_mask[kick_bunch[7*p +: 7]];
-    assign masked[16*p +: 16] = lane_keep[p] ? lane_kick[16*p +: 16] : 16'd0;
+    assign masked[16*p +: 16] = lane_keep[p] && !open_loop ? lane_kick[16*p +: 16] : 16'd0;
   end
 
   always_ff @(posedge clk) begin
@@ -128,17 +202,16 @@
   assign capture_hit  = lane_bunch[7*capture_lane +: 7] == capture_bunch[8:2];
 
   // OUTPUT REGISTER
-  logic write;
-
-  assign write = word_valid && &lane_valid;
-
+  // The start flag travels with the capture data, also in a word that does not hold the bunch.
   always_ff @(posedge clk or negedge flush_n) begin
     if (!flush_n) begin
       out_valid     <= 1'b0;
       capture_valid <= 1'b0;
+      capture_start <= 1'b0;
     end else begin
       out_valid     <= write;
       capture_valid <= write && capture_hit;
+      capture_start <= start_stage;
     end
   end
 
diff -ru a/rtl/bbf_regs.sv b/rtl/bbf_regs.sv
--- a/rtl/bbf_regs.sv
+++ b/rtl/bbf_regs.sv
@@ -2,6 +2,7 @@
 module bbf_regs (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         capture_rst_n,   // core reset at a core edge, for the capture's controls
   input  logic         scan_en,
 
   input  logic         bus_req,
@@ -39,13 +40,18 @@
   input  logic         capture_ack,
   input  logic [31:0]  capture_rdata,
 
+  output logic         grow_we,         // GROW_TURNS written
+  output logic         grow_start,      // capture started with CAPTURE_CTRL[2] = 1
+  input  logic [7:0]   grow_turns,
+  input  logic         grow_active,
+
   output logic         mask_we,
   output logic [3:0]   mask_index,
   output logic [31:0]  mask_wdata,
   input  logic [31:0]  mask_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h0BBF_0002;
+  localparam logic [31:0] ID_VALUE = 32'h0BBF_0003;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -57,6 +63,7 @@
   state_t state;
 
   logic capture_single;                 // CAPTURE_CTRL[1]
+  logic capture_grow;                   // CAPTURE_CTRL[2]
 
   // The port holds bus_we, bus_addr and bus_wdata in core flops until the next request, so they
   // drive the lane bus and the mask directly.
@@ -96,13 +103,14 @@
     end else if (top_space) begin
       case (bus_addr[7:0])
         8'h00: top_rdata = ID_VALUE;
-        8'h01: top_rdata = {29'd0, capture_enable, dealing, lanes_ready};
+        8'h01: top_rdata = {28'd0, grow_active, capture_enable, dealing, lanes_ready};
         8'h02: top_rdata = {30'd0, turn_lane};
         8'h03: top_rdata = {16'd0, drop_count};
         8'h04: top_rdata = {16'd0, marker_errors};
         8'h05: top_rdata = {23'd0, capture_bunch};
-        8'h06: top_rdata = {30'd0, capture_single, capture_enable};
+        8'h06: top_rdata = {29'd0, capture_grow, capture_single, capture_enable};
         8'h07: top_rdata = {capture_completed, 7'd0, capture_active, capture_index};
+        8'h08: top_rdata = {24'd0, grow_turns};
         default: top_rdata = '0;
       endcase
     end
@@ -150,7 +158,6 @@
       state        <= IDLE;
       cfg_req      <= '0;
       lane_done    <= '0;
-      capture_read <= 1'b0;
     end else begin
       case (state)
         IDLE: begin
@@ -170,8 +177,7 @@
               end
             end
           end else if (capture_space && !bus_we) begin
-            capture_read <= 1'b1;
-            state        <= CAPTURE;
+            state <= CAPTURE;
           end else begin
             state <= ACK;
           end
@@ -187,8 +193,7 @@
         end
         CAPTURE: begin
           if (capture_ack) begin
-            capture_read <= 1'b0;
-            state        <= ACK;
+            state <= ACK;
           end
         end
         default: begin
@@ -200,6 +205,18 @@
 
   assign bus_ack = state == ACK;
 
+  // The capture's read request drives the enable of a capture SRAM, so it takes the capture's
+  // reset, which asserts at a core edge.
+  always_ff @(posedge clk or negedge capture_rst_n) begin
+    if (!capture_rst_n) begin
+      capture_read <= 1'b0;
+    end else if (state == IDLE && bus_req && !(lane_space || broadcast_space) && capture_space && !bus_we) begin
+      capture_read <= 1'b1;
+    end else if (state == CAPTURE && capture_ack) begin
+      capture_read <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (state == IDLE) begin
       bus_rdata <= top_rdata;
@@ -215,41 +232,57 @@
     if (!rst_n) begin
       lanes_ready     <= 1'b0;
       turn_lane       <= '0;
-      capture_enable  <= 1'b0;
-      capture_single  <= 1'b0;
-      capture_restart <= 1'b0;
+      grow_we         <= 1'b0;
       clear_drops     <= 1'b0;
       clear_errors    <= 1'b0;
       mask_we         <= 1'b0;
     end else begin
       lanes_ready     <= &lane_ready;
-      capture_restart <= 1'b0;
       clear_drops     <= 1'b0;
       clear_errors    <= 1'b0;
       mask_we         <= top_write && mask_space;
-
-      // A single capture stops once it has written entry 255. A write of CAPTURE_CTRL in the
-      // same cycle comes later here, so it takes precedence over the stop.
-      if (capture_single && capture_completing) begin
-        capture_enable <= 1'b0;
-      end
+      grow_we         <= top_write && bus_addr[7:0] == 8'h08;
 
       if (top_write) begin
         case (bus_addr[7:0])
           8'h02: turn_lane <= bus_wdata[1:0];
           8'h03: clear_drops <= 1'b1;
           8'h04: clear_errors <= 1'b1;
-          8'h06: begin
-            capture_enable  <= bus_wdata[0];
-            capture_single  <= bus_wdata[1];
-            capture_restart <= bus_wdata[0] && !capture_enable;
-          end
           default: begin
           end
         endcase
       end
     end
   end
+
+  // CAPTURE_CTRL and its pulses drive the write enable of the capture SRAMs, so they take the
+  // capture's reset, which asserts at a core edge.
+  always_ff @(posedge clk or negedge capture_rst_n) begin
+    if (!capture_rst_n) begin
+      capture_enable  <= 1'b0;
+      capture_single  <= 1'b0;
+      capture_grow    <= 1'b0;
+      capture_restart <= 1'b0;
+      grow_start      <= 1'b0;
+    end else begin
+      capture_restart <= 1'b0;
+      grow_start      <= 1'b0;
+
+      // A single capture stops once it has written entry 255. A write of CAPTURE_CTRL in the
+      // same cycle comes later here, so it takes precedence over the stop.
+      if (capture_single && capture_completing) begin
+        capture_enable <= 1'b0;
+      end
+
+      if (top_write && bus_addr[7:0] == 8'h06) begin
+        capture_enable  <= bus_wdata[0];
+        capture_single  <= bus_wdata[1];
+        capture_grow    <= bus_wdata[2];
+        capture_restart <= bus_wdata[0] && !capture_enable;
+        grow_start      <= bus_wdata[0] && !capture_enable && bus_wdata[2];
+      end
+    end
+  end
 
   // The gate stays open while reset is asserted, so that the bunch clears from any start state.
   logic bunch_clk;
diff -ru a/rtl/bbf_sample_fifo.sv b/rtl/bbf_sample_fifo.sv
--- a/rtl/bbf_sample_fifo.sv
+++ b/rtl/bbf_sample_fifo.sv
@@ -1,13 +1,15 @@
 // Asynchronous FIFO carrying sample words from the sample clock into the core clock.
 module bbf_sample_fifo (
   input  logic        wr_clk,
-  input  logic        wr_rst_n,
+  input  logic        wr_rst_n,         // sample reset at a sample edge: stops the writes
+  input  logic        wr_ptr_rst_n,     // core reset in the sample clock: clears the write pointer
   input  logic        in_valid,
   input  logic        in_turn,
   input  logic [47:0] in_data,
   input  logic        scan_en,
   input  logic        rd_clk,
-  input  logic        rd_rst_n,
+  input  logic        rd_rst_n,         // core reset
+  input  logic        rd_flush_n,       // flush, low from a core edge to a core edge, and at a core reset
   output logic        out_valid,
   output logic        out_turn,
   output logic [47:0] out_data
@@ -44,9 +46,11 @@
   end
 
   // WRITE SIDE
+  // A sample reset stops the writes and keeps the pointer, so the core side never sees the
+  // pointer jump; the core side's flush empties the FIFO by taking the read pointer up to it.
   bbf_sync #(.WIDTH(4)) u_rd_gray_sync (
     .clk   (wr_clk),
-    .rst_n (wr_rst_n),
+    .rst_n (wr_ptr_rst_n),
     .d     (rd_gray),
     .q     (rd_gray_sync)
   );
@@ -55,8 +59,8 @@
   assign write       = in_valid_q && !full;
   assign wr_ptr_next = wr_ptr + 4'd1;
 
-  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
-    if (!wr_rst_n) begin
+  always_ff @(posedge wr_clk or negedge wr_ptr_rst_n) begin
+    if (!wr_ptr_rst_n) begin
       wr_ptr  <= '0;
       wr_gray <= '0;
     end else if (write) begin
@@ -93,15 +97,33 @@
   assign empty       = (rd_gray == wr_gray_sync);
   assign rd_ptr_next = rd_ptr + 4'd1;
 
+  // The output valid clears at the flush's first edge, with the distributor's state, so that no word
+  // reaches the distributor's counters or its quiet count while the flush is asserted. rd_flush_n
+  // also asserts at a core reset.
+  always_ff @(posedge rd_clk or negedge rd_flush_n) begin
+    if (!rd_flush_n) begin
+      out_valid <= 1'b0;
+    end else begin
+      out_valid <= !empty;
+    end
+  end
+
+  // During a flush the read pointer follows the synchronized write pointer, so the FIFO is empty
+  // when the flush ends and every word written before it is discarded.
+  logic [3:0] wr_ptr_sync;
+
+  assign wr_ptr_sync = {wr_gray_sync[3], ^wr_gray_sync[3:2], ^wr_gray_sync[3:1], ^wr_gray_sync[3:0]};
+
   always_ff @(posedge rd_clk or negedge rd_rst_n) begin
     if (!rd_rst_n) begin
       rd_ptr    <= '0;
       rd_gray   <= '0;
-      out_valid <= 1'b0;
       out_turn  <= 1'b0;
       out_data  <= '0;
+    end else if (!rd_flush_n) begin
+      rd_ptr    <= wr_ptr_sync;
+      rd_gray   <= wr_gray_sync;
     end else begin
-      out_valid <= !empty;
       if (!empty) begin
         rd_ptr               <= rd_ptr_next;
         rd_gray              <= rd_ptr_next ^ (rd_ptr_next >> 1);
diff -ru a/rtl/bbf_top.sv b/rtl/bbf_top.sv
--- a/rtl/bbf_top.sv
+++ b/rtl/bbf_top.sv
@@ -49,13 +49,60 @@
     .rst_n_out (sample_rst_sync_n)
   );
 
-  bbf_reset_sync u_flush_reset (
-    .clk       (core_clk),
-    .rst_n_in  (sample_rst_n && core_rst_n),
+  // The flush asserts and releases at core edges, so that every flop it clears changes in step
+  // with the core clock and no counter or lane that a flush keeps sees a partial flush; the core
+  // clock runs through a sample reset. A core reset clears the chain, and with it the core side,
+  // at once.
+  logic flush_sync_n;
+
+  bbf_sync u_flush_reset (
+    .clk   (core_clk),
+    .rst_n (core_rst_n),
+    .d     (sample_rst_n),
+    .q     (flush_sync_n)
+  );
+
+  // Scan must control every flop, so test mode takes the raw resets.
+  assign flush_core_n = test_mode ? sample_rst_n && core_rst_n : flush_sync_n;
+
+  // The sample FIFO's write pointer survives a sample reset, because the core side empties the
+  // FIFO by catching up with it; only a core reset clears both pointers. A sample reset stops the
+  // writes at a sample edge, so that the pointer it keeps never takes part of a write.
+  logic sample_write_sync_n;
+  logic sample_write_rst_n;
+  logic sample_core_rst_n;
+
+  bbf_sync u_sample_write_reset (
+    .clk   (sample_clk),
+    .rst_n (core_rst_n),
+    .d     (sample_rst_n),
+    .q     (sample_write_sync_n)
+  );
+
+  assign sample_write_rst_n = test_mode ? sample_rst_n && core_rst_n : sample_write_sync_n;
+
+  bbf_reset_sync u_sample_core_reset (
+    .clk       (sample_clk),
+    .rst_n_in  (core_rst_n),
     .test_mode (test_mode),
-    .rst_n_out (flush_core_n)
+    .rst_n_out (sample_core_rst_n)
   );
 
+  // The capture and its controls in the register decoder take a core reset that asserts and
+  // releases at core edges, so that no capture SRAM pin changes inside a cycle at its assertion
+  // and the buffers keep their contents.
+  logic capture_sync_n;
+  logic capture_rst_n;
+
+  bbf_sync u_capture_reset (
+    .clk   (core_clk),
+    .rst_n (1'b1),
+    .d     (core_rst_n),
+    .q     (capture_sync_n)
+  );
+
+  assign capture_rst_n = test_mode ? core_rst_n : capture_sync_n;
+
   bbf_reset_sync u_handshake_reset (
     .clk       (reg_clk),
     .rst_n_in  (reg_rst_n && core_rst_n),
@@ -70,13 +117,15 @@
 
   bbf_sample_fifo u_sample_fifo (
     .wr_clk    (sample_clk),
-    .wr_rst_n  (sample_rst_sync_n),
+    .wr_rst_n  (sample_write_rst_n),
+    .wr_ptr_rst_n (sample_core_rst_n),
     .in_valid  (sample_valid),
     .in_turn   (sample_turn),
     .in_data   (sample_data),
     .scan_en   (scan_en),
     .rd_clk    (core_clk),
-    .rd_rst_n  (flush_core_n),
+    .rd_rst_n  (core_rst_sync_n),
+    .rd_flush_n (flush_core_n),
     .out_valid (fifo_valid),
     .out_turn  (fifo_turn),
     .out_data  (fifo_data)
@@ -94,6 +143,8 @@
   logic [47:0] smp_data;
   logic        word_valid;
   logic        word_turn;
+  logic        next_valid;
+  logic        next_turn;
   logic [1:0]  word_rotation;
 
   bbf_distributor u_distributor (
@@ -116,6 +167,8 @@
     .smp_data      (smp_data),
     .word_valid    (word_valid),
     .word_turn     (word_turn),
+    .next_valid    (next_valid),
+    .next_turn     (next_turn),
     .word_rotation (word_rotation)
   );
 
@@ -235,7 +288,14 @@
   logic [31:0] mask_wdata;
   logic [31:0] mask_rdata;
   logic [8:0]  capture_bunch;
+  logic        capture_enable;
+  logic        grow_we;
+  logic        grow_start;
+  logic [7:0]  grow_turns;
+  logic        grow_active;
   logic        capture_valid;
+  logic        capture_start;
+  logic        capture_waiting;
   logic [31:0] capture_data;
   logic        merge_valid;
   logic        merge_turn;
@@ -252,13 +312,22 @@
     .kick_innov    (lane_kick_innov),
     .word_valid    (word_valid),
     .word_turn     (word_turn),
+    .next_valid    (next_valid),
+    .next_turn     (next_turn),
     .word_rotation (word_rotation),
     .mask_we       (mask_we),
     .mask_index    (mask_index),
     .mask_wdata    (mask_wdata),
     .mask_rdata    (mask_rdata),
+    .grow_we       (grow_we),
+    .grow_start    (grow_start),
+    .capture_enable (capture_enable),
+    .capture_waiting (capture_waiting),
+    .grow_turns    (grow_turns),
+    .grow_active   (grow_active),
     .capture_bunch (capture_bunch),
     .capture_valid (capture_valid),
+    .capture_start (capture_start),
     .capture_data  (capture_data),
     .out_valid     (merge_valid),
     .out_turn      (merge_turn),
@@ -280,7 +349,6 @@
   );
 
   // CAPTURE
-  logic        capture_enable;
   logic        capture_restart;
   logic        capture_completing;
   logic        capture_read;
@@ -293,11 +361,13 @@
 
   bbf_capture u_capture (
     .clk           (core_clk),
-    .rst_n         (core_rst_sync_n),
+    .rst_n         (capture_rst_n),
     .scan_en       (scan_en),
     .enable        (capture_enable),
     .restart       (capture_restart),
+    .grow_start    (grow_start),
     .in_valid      (capture_valid),
+    .in_start      (capture_start),
     .in_data       (capture_data),
     .read_request  (capture_read),
     .read_address  (capture_address),
@@ -306,7 +376,8 @@
     .write_index   (capture_index),
     .active_buffer (capture_active),
     .completed     (capture_completed),
-    .completing    (capture_completing)
+    .completing    (capture_completing),
+    .waiting       (capture_waiting)
   );
 
   // REGISTERS
@@ -340,6 +411,7 @@
   bbf_regs u_regs (
     .clk               (core_clk),
     .rst_n             (core_rst_sync_n),
+    .capture_rst_n     (capture_rst_n),
     .scan_en           (scan_en),
     .bus_req           (bus_req),
     .bus_we            (bus_we),
@@ -372,6 +444,10 @@
     .capture_address   (capture_address),
     .capture_ack       (capture_ack),
     .capture_rdata     (capture_rdata),
+    .grow_we           (grow_we),
+    .grow_start        (grow_start),
+    .grow_turns        (grow_turns),
+    .grow_active       (grow_active),
     .mask_we           (mask_we),
     .mask_index        (mask_index),
     .mask_wdata        (mask_wdata),
