diff -ru a/rtl/bbf_capture.sv b/rtl/bbf_capture.sv
--- a/rtl/bbf_capture.sv
+++ b/rtl/bbf_capture.sv
@@ -15,7 +15,8 @@
 
   output logic [7:0]  write_index,
   output logic        active_buffer,
-  output logic [15:0] completed
+  output logic [15:0] completed,
+  output logic        completing        // this cycle writes entry 255
 );
 
   // INPUT REGISTER
@@ -38,7 +39,8 @@
   // A capture that meets the restart pulse is skipped, so the first write after a restart lands at 0.
   logic write;
 
-  assign write = pending && enable && !restart;
+  assign write      = pending && enable && !restart;
+  assign completing = write && write_index == 8'hFF;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -49,7 +51,7 @@
       write_index <= '0;
     end else if (write) begin
       write_index <= write_index + 8'd1;
-      if (write_index == 8'hFF) begin
+      if (completing) begin
         active_buffer <= !active_buffer;
         completed     <= completed + 16'd1;
       end
diff -ru a/rtl/bbf_regs.sv b/rtl/bbf_regs.sv
--- a/rtl/bbf_regs.sv
+++ b/rtl/bbf_regs.sv
@@ -29,6 +29,7 @@
   output logic [8:0]   capture_bunch,
   output logic         capture_enable,
   output logic         capture_restart,
+  input  logic         capture_completing,
   input  logic [7:0]   capture_index,
   input  logic         capture_active,
   input  logic [15:0]  capture_completed,
@@ -43,7 +44,7 @@
   input  logic [31:0]  mask_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h0BBF_0001;
+  localparam logic [31:0] ID_VALUE = 32'h0BBF_0002;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -54,6 +55,8 @@
 
   state_t state;
 
+  logic capture_single;                 // CAPTURE_CTRL[1]
+
   // The port holds bus_we, bus_addr and bus_wdata in core flops until the next request, so they
   // drive the lane bus and the mask directly.
   assign cfg_we          = bus_we;
@@ -97,7 +100,7 @@
         8'h03: top_rdata = {16'd0, drop_count};
         8'h04: top_rdata = {16'd0, marker_errors};
         8'h05: top_rdata = {23'd0, capture_bunch};
-        8'h06: top_rdata = {31'd0, capture_enable};
+        8'h06: top_rdata = {30'd0, capture_single, capture_enable};
         8'h07: top_rdata = {capture_completed, 7'd0, capture_active, capture_index};
         default: top_rdata = '0;
       endcase
@@ -213,6 +216,7 @@
       turn_lane       <= '0;
       capture_bunch   <= '0;
       capture_enable  <= 1'b0;
+      capture_single  <= 1'b0;
       capture_restart <= 1'b0;
       clear_drops     <= 1'b0;
       clear_errors    <= 1'b0;
@@ -223,6 +227,13 @@
       clear_drops     <= 1'b0;
       clear_errors    <= 1'b0;
       mask_we         <= top_write && mask_space;
+
+      // A single capture stops once it has written entry 255. A write of CAPTURE_CTRL in the
+      // same cycle comes later here, so it takes precedence over the stop.
+      if (capture_single && capture_completing) begin
+        capture_enable <= 1'b0;
+      end
+
       if (top_write) begin
         case (bus_addr[7:0])
           8'h02: turn_lane <= bus_wdata[1:0];
@@ -231,6 +242,7 @@
           8'h05: capture_bunch <= bus_wdata[8:0];
           8'h06: begin
             capture_enable  <= bus_wdata[0];
+            capture_single  <= bus_wdata[1];
             capture_restart <= bus_wdata[0] && !capture_enable;
           end
           default: begin
diff -ru a/rtl/bbf_top.sv b/rtl/bbf_top.sv
--- a/rtl/bbf_top.sv
+++ b/rtl/bbf_top.sv
@@ -279,6 +279,7 @@
   // CAPTURE
   logic        capture_enable;
   logic        capture_restart;
+  logic        capture_completing;
   logic        capture_read;
   logic [8:0]  capture_address;
   logic        capture_ack;
@@ -300,7 +301,8 @@
     .read_data     (capture_rdata),
     .write_index   (capture_index),
     .active_buffer (capture_active),
-    .completed     (capture_completed)
+    .completed     (capture_completed),
+    .completing    (capture_completing)
   );
 
   // REGISTERS
@@ -356,6 +358,7 @@
     .capture_bunch     (capture_bunch),
     .capture_enable    (capture_enable),
     .capture_restart   (capture_restart),
+    .capture_completing (capture_completing),
     .capture_index     (capture_index),
     .capture_active    (capture_active),
     .capture_completed (capture_completed),
