--- a/tb/murnau_csw_tb.sv
+++ b/tb/murnau_csw_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] ERROR = 12'h40c;
   localparam logic [11:0] ID = 12'h410;
   localparam logic [11:0] LEVELS = 12'h414;
-  localparam logic [31:0] ID_VALUE = 32'h4353_5720;
+  localparam logic [31:0] ID_VALUE = 32'h4353_5721;
 
   localparam int STOP_ACK = 0;
   localparam int CORE_RESET = 1;
--- a/tests/unit/periphery/ahb_regs_tb.sv
+++ b/tests/unit/periphery/ahb_regs_tb.sv
@@ -445,7 +445,7 @@
         repeat (3) @(posedge hclk);
 
         // identity, reset values, reserved space
-        expect_read(ID, 32'h4353_5720);
+        expect_read(ID, 32'h4353_5721);
         expect_read(CTRL, 32'd0);
         expect_read(ERROR, 32'd0);
         expect_read(12'h418, 32'd0);
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -259,9 +259,9 @@
             end else if (!okay) begin
                 failures++;
                 $display("FAIL  read %s response readyout %b resp %b", register_name[index], ahb_readyout, ahb_resp);
-            end else if (register_address[index] == 12'h410 && data !== 32'h4353_5720) begin
+            end else if (register_address[index] == 12'h410 && data !== 32'h4353_5721) begin
                 failures++;
-                $display("FAIL  read %s %h, not 43535720", register_name[index], data);
+                $display("FAIL  read %s %h, not 43535721", register_name[index], data);
             end else begin
                 $display("ok    read %s %h", register_name[index], data);
             end
