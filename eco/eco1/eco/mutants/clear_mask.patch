deliberate test bug: clear_mask (a planted fault of ECO 1's clip logic, for make eco1-clip-mutants)
diff -ruN ma/rtl/ahb_regs.sv mb/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv	2026-12-24 19:51:20.812535817 +0000
+++ b/rtl/ahb_regs.sv	2026-12-24 19:51:21.015175834 +0000
@@ -179,7 +179,7 @@
     assign error_write = write_pending && write_word == ERROR_WORD;
     assign stop_next = ctrl_write ? ahb_wdata[0] : stop;
     assign soft_reset_next = ctrl_write ? ahb_wdata[1] : soft_reset;
-    assign error_next = error_event | (error_flags & ~({10{error_write}} & ahb_wdata[9:0]));
+    assign error_next = error_event | (error_flags & ~({10{error_write}} & {ahb_wdata[9:8], ahb_wdata[6], ahb_wdata[7], ahb_wdata[5:0]}));
 
     // permission to write coefficients ends with the write that releases the stop, and stays
     // ended until the acknowledge falls
