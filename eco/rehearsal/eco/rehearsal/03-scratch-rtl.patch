--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -67,6 +67,8 @@
     logic        error_write;
     logic        stop_next;
     logic        soft_reset_next;
+    logic        scratch;
+    logic        scratch_next;
     logic        release_pending;
     logic        release_pending_next;
     logic        swap_pending;
@@ -189,6 +191,7 @@
     assign error_write = write_pending && write_word == ERROR_WORD;
     assign stop_next = ctrl_write ? ahb_wdata[0] : stop;
     assign soft_reset_next = ctrl_write ? ahb_wdata[1] : soft_reset;
+    assign scratch_next = ctrl_write ? ahb_wdata[7] : scratch;
     assign error_next = error_event | (error_flags & ~({10{error_write}} & ahb_wdata[9:0]));
 
     // permission to write coefficients ends with the write that releases the stop, and stays
@@ -232,7 +235,7 @@
             3'd1: read_value[7:0] = forward_data[7:0];
             default: begin
                 case (decide_word)
-                    CTRL_WORD: read_value[1:0] = {soft_reset_next, stop_next};
+                    CTRL_WORD: read_value[7:0] = {scratch_next, 5'd0, soft_reset_next, stop_next};
                     SWAP_WORD: read_value[0] = swap_shown;
                     STATUS_WORD: read_value[3:0] = {aligned, swap_shown, core_reset, stop_ack};
                     ERROR_WORD: read_value[9:0] = error_next;
@@ -294,6 +297,7 @@
         if (!hrst_n) begin
             stop <= 1'b0;
             soft_reset <= 1'b0;
+            scratch <= 1'b0;
             release_pending <= 1'b0;
             swap_pending <= 1'b0;
             swap_request <= 1'b0;
@@ -301,6 +305,7 @@
         end else begin
             stop <= stop_next;
             soft_reset <= soft_reset_next;
+            scratch <= scratch_next;
             release_pending <= release_pending_next;
             swap_pending <= swap_pending_next;
             // a new request waits until the acknowledge of the last one has fallen
