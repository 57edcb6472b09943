diff -ru a/tests/four_state_tb.sv b/tests/four_state_tb.sv
--- a/tests/four_state_tb.sv
+++ b/tests/four_state_tb.sv
@@ -8,7 +8,7 @@
   localparam realtime REG_PERIOD = 40.0;
   localparam int TURN_WORDS = 104;
   localparam int TURNS = 8;
-  localparam logic [31:0] ID_VALUE = 32'h0BBF_0001;
+  localparam logic [31:0] ID_VALUE = 32'h0BBF_0002;
 
   logic core_clk = 1'b0;
   logic sample_clk = 1'b0;
