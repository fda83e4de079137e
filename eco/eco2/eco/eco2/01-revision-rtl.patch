--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -47,7 +47,7 @@
     localparam logic [9:0]  ID_WORD = 10'h104;
     localparam logic [9:0]  LEVELS_WORD = 10'h105;
     localparam logic [23:0] ID_NAME = 24'h43_5357;
-    localparam logic [7:0]  REVISION = 8'h20;
+    localparam logic [7:0]  REVISION = 8'h21;
 
     logic        start;
     logic        held;
