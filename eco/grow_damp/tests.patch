diff -ru a/tests/capture_restart_tb.sv b/tests/capture_restart_tb.sv
--- a/tests/capture_restart_tb.sv
+++ b/tests/capture_restart_tb.sv
@@ -1,10 +1,15 @@
-// Writes CAPTURE_CTRL around a single capture's entry 255 and reads the restart pulse in the decoder.
+// Checks the capture restart pulse around a single capture's entry 255 and walks the top read data.
 `timescale 1ns/1ps
 
 module capture_restart_tb;
 
+  localparam logic [15:0] STATUS = 16'h0001;
+  localparam logic [15:0] DROP_COUNT = 16'h0003;
+  localparam logic [15:0] MARKER_ERRORS = 16'h0004;
   localparam logic [15:0] CAPTURE_CTRL = 16'h0006;
   localparam logic [15:0] CAPTURE_STATUS = 16'h0007;
+  localparam logic [15:0] GROW_TURNS = 16'h0008;
+  localparam logic [15:0] FILL_MASK0 = 16'h0010;
   localparam logic [15:0] CAPTURE0 = 16'h0100;
   localparam logic [15:0] CAPTURE1 = 16'h0200;
   localparam int FIRST_FILL = 255;      // captures before the one that writes entry 255
@@ -24,6 +29,7 @@
   wire [31:0] bus_rdata;
   wire capture_enable;
   wire capture_restart;
+  wire grow_start;
   wire capture_completing;
   wire [7:0] capture_index;
   wire capture_active;
@@ -33,6 +39,21 @@
   wire capture_ack;
   wire [31:0] capture_rdata;
 
+  // Inputs of the second decoder, which only the top read sweep addresses
+  bit          field_reads;
+  logic [3:0]  field_lane_ready = '0;
+  logic        field_dealing = 1'b0;
+  logic [15:0] field_drop_count = '0;
+  logic [15:0] field_marker_errors = '0;
+  logic [15:0] field_completed = '0;
+  logic        field_active = 1'b0;
+  logic [7:0]  field_index = '0;
+  logic [7:0]  field_grow_turns = '0;
+  logic        field_grow_active = 1'b0;
+  logic [31:0] field_mask = '0;
+  wire         field_ack;
+  wire [31:0]  field_rdata;
+
   realtime core_half;
   int cycle;
   int failures;
@@ -52,7 +73,7 @@
   always @(posedge clk)
     cycle <= cycle + 1;
 
-  // The whole bench takes under 4000 core cycles.
+  // The whole bench takes under 5000 core cycles.
   initial begin
     #1ms;
     $display("FAIL bench: no end after 1 ms");
@@ -64,6 +85,7 @@
   bbf_regs u_regs (
     .clk                (clk),
     .rst_n              (rst_n),
+    .capture_rst_n      (rst_n),
     .scan_en            (1'b0),
     .bus_req            (bus_req),
     .bus_we             (bus_we),
@@ -96,6 +118,10 @@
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
@@ -108,7 +134,9 @@
     .scan_en       (1'b0),
     .enable        (capture_enable),
     .restart       (capture_restart),
+    .grow_start    (grow_start),
     .in_valid      (in_valid),
+    .in_start      (1'b0),
     .in_data       (in_data),
     .read_request  (capture_read),
     .read_address  (capture_address),
@@ -117,7 +145,56 @@
     .write_index   (capture_index),
     .active_buffer (capture_active),
     .completed     (capture_completed),
-    .completing    (capture_completing)
+    .completing    (capture_completing),
+    .waiting       ()
+  );
+
+  // The second decoder sees only the requests of the top read sweep, and every input that its top
+  // read data shows comes from the bench.
+  bbf_regs u_field_regs (
+    .clk                (clk),
+    .rst_n              (rst_n),
+    .capture_rst_n      (rst_n),
+    .scan_en            (1'b0),
+    .bus_req            (bus_req && field_reads),
+    .bus_we             (bus_we),
+    .bus_addr           (bus_addr),
+    .bus_wdata          (bus_wdata),
+    .bus_ack            (field_ack),
+    .bus_rdata          (field_rdata),
+    .lane_ready         (field_lane_ready),
+    .lanes_ready        (),
+    .cfg_req            (),
+    .cfg_we             (),
+    .cfg_addr           (),
+    .cfg_wdata          (),
+    .cfg_ack            (4'h0),
+    .cfg_rdata          (128'd0),
+    .turn_lane          (),
+    .clear_drops        (),
+    .clear_errors       (),
+    .dealing            (field_dealing),
+    .drop_count         (field_drop_count),
+    .marker_errors      (field_marker_errors),
+    .capture_bunch      (),
+    .capture_enable     (),
+    .capture_restart    (),
+    .capture_completing (1'b0),
+    .capture_index      (field_index),
+    .capture_active     (field_active),
+    .capture_completed  (field_completed),
+    .capture_read       (),
+    .capture_address    (),
+    .capture_ack        (1'b0),
+    .capture_rdata      (32'd0),
+    .grow_we            (),
+    .grow_start         (),
+    .grow_turns         (field_grow_turns),
+    .grow_active        (field_grow_active),
+    .mask_we            (),
+    .mask_index         (),
+    .mask_wdata         (),
+    .mask_rdata         (field_mask)
   );
 
   // MONITOR
@@ -205,8 +282,8 @@
     bus_req = 1'b1;
     for (int n = 0; n < BUS_WAIT; n++) begin
       @(negedge clk);
-      if (bus_ack === 1'b1) begin
-        data = bus_rdata;
+      if ((field_reads ? field_ack : bus_ack) === 1'b1) begin
+        data = field_reads ? field_rdata : bus_rdata;
         ok = 1'b1;
         break;
       end
@@ -503,9 +580,91 @@
     end
   endtask
 
+  // TOP READ DATA
+  // Each field bit that the second decoder takes from an input is read once at 1, with the rest of
+  // the register at 0, after one read with every field at 0. The sign-off bench cannot reach many
+  // of them, such as CAPTURE_STATUS[28], which counts buffer 4096.
+  typedef struct {
+    string       name;
+    logic [15:0] address;
+    logic [31:0] fields;
+  } register_t;
+
+  int field_read_count;
+
+  task automatic drive_fields(input logic [15:0] address, input logic [31:0] word);
+    field_lane_ready = '0;
+    field_dealing = 1'b0;
+    field_grow_active = 1'b0;
+    field_drop_count = '0;
+    field_marker_errors = '0;
+    {field_completed, field_active, field_index} = '0;
+    field_grow_turns = '0;
+    field_mask = '0;
+    case (address)
+      STATUS: {field_grow_active, field_dealing, field_lane_ready} = {word[3], word[1], {4{word[0]}}};
+      DROP_COUNT: field_drop_count = word[15:0];
+      MARKER_ERRORS: field_marker_errors = word[15:0];
+      CAPTURE_STATUS: {field_completed, field_active, field_index} = {word[31:16], word[8], word[7:0]};
+      GROW_TURNS: field_grow_turns = word[7:0];
+      default: field_mask = word;
+    endcase
+  endtask
+
+  task automatic read_fields();
+    register_t registers[$] = '{
+      '{"STATUS", STATUS, 32'h0000_000B},                 // [2] is the CAPTURE_CTRL[0] register
+      '{"DROP_COUNT", DROP_COUNT, 32'h0000_FFFF},
+      '{"MARKER_ERRORS", MARKER_ERRORS, 32'h0000_FFFF},
+      '{"CAPTURE_STATUS", CAPTURE_STATUS, 32'hFFFF_01FF},
+      '{"GROW_TURNS", GROW_TURNS, 32'h0000_00FF},
+      '{"FILL_MASK0", FILL_MASK0, 32'hFFFF_FFFF}
+    };
+
+    next_cycle();
+    rst_n = 1'b0;
+    bus_req = 1'b0;
+    repeat (3) next_cycle();
+    rst_n = 1'b1;
+    field_reads = 1'b1;
+    repeat (2) next_cycle();
+
+    foreach (registers[r]) begin
+      int wrong = 0;
+      int reads = 0;
+      string wrong_list = "";
+      for (int b = -1; b < 32; b++) begin
+        logic [31:0] word;
+        logic [31:0] data;
+        bit ok;
+        if (b >= 0 && !registers[r].fields[b])
+          continue;
+        word = b < 0 ? 32'd0 : 32'd1 << b;
+        drive_fields(registers[r].address, word);
+        // STATUS[0] is registered from lane_ready.
+        repeat (2) next_cycle();
+        bus_read(registers[r].address, data, ok);
+        reads++;
+        if (!ok || data !== word) begin
+          wrong++;
+          wrong_list = {wrong_list, $sformatf(" %s reads %h (expected %h)%s;",
+                                              b < 0 ? "all 0" : $sformatf("bit %0d", b), data, word,
+                                              ok ? "" : ", not acknowledged")};
+        end
+      end
+      field_read_count += reads;
+      drive_fields(registers[r].address, 32'd0);
+      check("top read data", registers[r].name, wrong == 0,
+            wrong == 0 ? $sformatf("%0d reads as expected, each field bit once at 1", reads) : wrong_list);
+    end
+    field_reads = 1'b0;
+  endtask
+
   // SEQUENCE
   initial begin
     automatic int run = 0;
+    automatic int restart_checks;
+    automatic int restart_failures;
     automatic logic [1:0] values[2] = '{2'd3, 2'd1};
     @(posedge clk);
     for (int offset = -1; offset <= 1; offset++)
@@ -514,8 +673,14 @@
         run++;
       end
     $display("END capture restart bench: %0d runs, %0d checks, %0d failed", run, checks, failures);
+    restart_checks = checks;
+    restart_failures = failures;
+
+    read_fields();
+    $display("END top read data: %0d reads, %0d checks, %0d failed", field_read_count, checks - restart_checks,
+             failures - restart_failures);
     if (failures != 0)
-      $error("%0d capture restart checks failed", failures);
+      $error("%0d capture restart and top read checks failed", failures);
     $finish;
   end
 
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
