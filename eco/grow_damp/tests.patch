diff -ru a/tests/capture_restart_tb.sv b/tests/capture_restart_tb.sv
--- a/tests/capture_restart_tb.sv
+++ b/tests/capture_restart_tb.sv
@@ -24,6 +24,7 @@
   wire [31:0] bus_rdata;
   wire capture_enable;
   wire capture_restart;
+  wire grow_start;
   wire capture_completing;
   wire [7:0] capture_index;
   wire capture_active;
@@ -96,6 +97,10 @@
     .capture_address    (capture_address),
     .capture_ack        (capture_ack),
     .capture_rdata      (capture_rdata),
+    .grow_we            (),
+    .grow_start         (grow_start),
+    .grow_turns         (8'd0),
+    .grow_active        (1'b0),
     .mask_we            (),
     .mask_index         (),
     .mask_wdata         (),
@@ -108,7 +113,9 @@
     .scan_en       (1'b0),
     .enable        (capture_enable),
     .restart       (capture_restart),
+    .grow_start    (grow_start),
     .in_valid      (in_valid),
+    .in_start      (1'b0),
     .in_data       (in_data),
     .read_request  (capture_read),
     .read_address  (capture_address),
diff -ru a/tests/four_state_tb.sv b/tests/four_state_tb.sv
--- a/tests/four_state_tb.sv
+++ b/tests/four_state_tb.sv
@@ -7,7 +7,7 @@
   localparam realtime REG_PERIOD = 40.0;
   localparam int TURN_WORDS = 104;
   localparam int TURNS = 8;
-  localparam logic [31:0] ID_VALUE = 32'h0BBF_0002;
+  localparam logic [31:0] ID_VALUE = 32'h0BBF_0003;
 
   logic core_clk = 1'b0;
   logic sample_clk = 1'b0;
