diff -ru a/rtl/bbf_capture.sv b/rtl/bbf_capture.sv
--- a/rtl/bbf_capture.sv
+++ b/rtl/bbf_capture.sv
@@ -6,7 +6,9 @@
 
   input  logic        enable,
   input  logic        restart,          // enable written to 1 while it was 0
+  input  logic        grow_start,       // a restart with CAPTURE_CTRL[2] = 1
   input  logic        in_valid,
+  input  logic        in_start,         // the open-loop phase starts at this word
   input  logic [31:0] in_data,
 
   input  logic        read_request,     // held until read_ack
@@ -21,14 +23,24 @@
 );
 
   // INPUT REGISTER
+  // After a grow-damp start the capture takes no word until the start flag of the open-loop phase,
+  // which the merge sends with the marker word, so that entry 0 is the bunch's first open-loop
+  // turn. The words already on their way in the start cycle are dropped too.
   logic        pending;
   logic [31:0] pending_data;
+  logic        waiting;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pending <= 1'b0;
+      waiting <= 1'b0;
     end else begin
-      pending <= in_valid;
+      pending <= in_valid && (in_start || !(waiting || grow_start));
+      if (restart) begin
+        waiting <= grow_start;
+      end else if (in_start) begin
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
@@ -19,8 +22,15 @@
   input  logic [31:0]  mask_wdata,
   output logic [31:0]  mask_rdata,
 
+  input  logic         grow_we,         // GROW_TURNS written
+  input  logic         grow_start,      // capture started with CAPTURE_CTRL[2] = 1
+  input  logic         capture_enable,  // CAPTURE_CTRL[0]
+  output logic [7:0]   grow_turns,      // GROW_TURNS
+  output logic         grow_active,     // STATUS[3]
+
   input  logic [8:0]   capture_bunch,
   output logic         capture_valid,
+  output logic         capture_start,   // the open-loop phase starts at this word
   output logic [31:0]  capture_data,    // {innovation, masked kick}
 
   output logic         out_valid,
@@ -83,6 +93,64 @@
     lane_innov <= kick_innov;
   end
 
+  // OPEN-LOOP PHASE
+  // A grow-damp start arms the phase, which begins at the next dealt turn marker and sends every
+  // kick as 0 for GROW_TURNS dealt turns. It ends early, and the fill mask applies again, when
+  // CAPTURE_CTRL[0] reads 0 (cleared, or a single capture stopped) and at a flush or a core reset.
+  // The phase follows the words as they enter the mask stage, by the distributor's side-band one
+  // cycle ahead (next_valid, next_turn), and its decision for each word is registered beside the
+  // word's mask bits. The gate thus acts after the mask stage's registers and hangs on registers
+  // only, so that nothing is added behind the bunch mux on the kick return from the lanes.
+  logic       write;
+  logic       marker;                   // the word entering the mask stage is a dealt turn marker
+  logic       armed;
+  logic       armed_now;
+  logic       phase_start;
+  logic [7:0] remaining;                // open-loop turns left, the current one included
+  logic       open_next;
+  logic       open_loop;                // the word at the mask stage is sent as 0
+  logic       start_stage;              // the word at the mask stage starts the phase
+
+  assign write       = word_valid && &lane_valid;
+  assign marker      = next_valid && next_turn;
+  assign armed_now   = armed || grow_start;
+  assign phase_start = armed_now && marker;
+  assign open_next   = capture_enable && (phase_start ? grow_turns != 8'd0
+                                                      : remaining != 8'd0 && !(marker && remaining == 8'd1));
+  assign grow_active = armed || remaining != 8'd0;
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
@@ -103,7 +171,7 @@
     end
 
     assign keep_next[p] = lane_mask[kick_bunch[7*p +: 7]];
-    assign masked[16*p +: 16] = lane_keep[p] ? lane_kick[16*p +: 16] : 16'd0;
+    assign masked[16*p +: 16] = lane_keep[p] && !open_loop ? lane_kick[16*p +: 16] : 16'd0;
   end
 
   always_ff @(posedge clk) begin
@@ -128,17 +196,16 @@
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
@@ -39,13 +39,18 @@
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
@@ -57,6 +62,7 @@
   state_t state;
 
   logic capture_single;                 // CAPTURE_CTRL[1]
+  logic capture_grow;                   // CAPTURE_CTRL[2]
 
   // The port holds bus_we, bus_addr and bus_wdata in core flops until the next request, so they
   // drive the lane bus and the mask directly.
@@ -96,13 +102,14 @@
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
@@ -217,16 +224,21 @@
       turn_lane       <= '0;
       capture_enable  <= 1'b0;
       capture_single  <= 1'b0;
+      capture_grow    <= 1'b0;
       capture_restart <= 1'b0;
+      grow_start      <= 1'b0;
+      grow_we         <= 1'b0;
       clear_drops     <= 1'b0;
       clear_errors    <= 1'b0;
       mask_we         <= 1'b0;
     end else begin
       lanes_ready     <= &lane_ready;
       capture_restart <= 1'b0;
+      grow_start      <= 1'b0;
       clear_drops     <= 1'b0;
       clear_errors    <= 1'b0;
       mask_we         <= top_write && mask_space;
+      grow_we         <= top_write && bus_addr[7:0] == 8'h08;
 
       // A single capture stops once it has written entry 255. A write of CAPTURE_CTRL in the
       // same cycle comes later here, so it takes precedence over the stop.
@@ -242,7 +254,9 @@
           8'h06: begin
             capture_enable  <= bus_wdata[0];
             capture_single  <= bus_wdata[1];
+            capture_grow    <= bus_wdata[2];
             capture_restart <= bus_wdata[0] && !capture_enable;
+            grow_start      <= bus_wdata[0] && !capture_enable && bus_wdata[2];
           end
           default: begin
           end
diff -ru a/rtl/bbf_top.sv b/rtl/bbf_top.sv
--- a/rtl/bbf_top.sv
+++ b/rtl/bbf_top.sv
@@ -94,6 +94,8 @@
   logic [47:0] smp_data;
   logic        word_valid;
   logic        word_turn;
+  logic        next_valid;
+  logic        next_turn;
   logic [1:0]  word_rotation;
 
   bbf_distributor u_distributor (
@@ -116,6 +118,8 @@
     .smp_data      (smp_data),
     .word_valid    (word_valid),
     .word_turn     (word_turn),
+    .next_valid    (next_valid),
+    .next_turn     (next_turn),
     .word_rotation (word_rotation)
   );
 
@@ -235,7 +239,13 @@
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
   logic [31:0] capture_data;
   logic        merge_valid;
   logic        merge_turn;
@@ -252,13 +262,21 @@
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
+    .grow_turns    (grow_turns),
+    .grow_active   (grow_active),
     .capture_bunch (capture_bunch),
     .capture_valid (capture_valid),
+    .capture_start (capture_start),
     .capture_data  (capture_data),
     .out_valid     (merge_valid),
     .out_turn      (merge_turn),
@@ -280,7 +298,6 @@
   );
 
   // CAPTURE
-  logic        capture_enable;
   logic        capture_restart;
   logic        capture_completing;
   logic        capture_read;
@@ -297,7 +314,9 @@
     .scan_en       (scan_en),
     .enable        (capture_enable),
     .restart       (capture_restart),
+    .grow_start    (grow_start),
     .in_valid      (capture_valid),
+    .in_start      (capture_start),
     .in_data       (capture_data),
     .read_request  (capture_read),
     .read_address  (capture_address),
@@ -372,6 +391,10 @@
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
