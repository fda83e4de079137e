--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -76,6 +76,12 @@
     logic        table_locked;
     logic [9:0]  error_flags;
     logic [9:0]  error_next;
+    logic        core_reset_seen;
+    logic        restart;
+    logic [3:0]  restarts;
+    logic [3:0]  restarts_next;
+    logic [1:0]  restarts_low;
+    logic [1:0]  restarts_high_n;
 
     logic        swap_done;
     logic        aligned;
@@ -204,6 +210,29 @@
     // a second request.
     assign swap_shown = swap_pending_next || !aligned;
 
+    // restart count
+    // Each fall of core_reset counts, up to 15. CORE_RESET of the cycle before has no reset, like
+    // the status synchronizers, so a fall in the first cycle after the internal reset counts.
+    always_ff @(posedge hclk) begin
+        core_reset_seen <= core_reset;
+    end
+
+    assign restart = core_reset_seen && !core_reset;
+    assign restarts = {~restarts_high_n, restarts_low};
+    assign restarts_next = (restart && restarts != 4'd15) ? restarts + 4'd1 : restarts;
+
+    // Bits 1:0 stand in registers that reset to 0, and bits 3:2 inverted in registers that set to
+    // 1, since the spare groups that hold the count have one register of each kind.
+    always_ff @(posedge hclk or negedge hrst_n) begin
+        if (!hrst_n) begin
+            restarts_low <= 2'b00;
+            restarts_high_n <= 2'b11;
+        end else begin
+            restarts_low <= restarts_next[1:0];
+            restarts_high_n <= ~restarts_next[3:2];
+        end
+    end
+
     // refusals
     assign coef_locked = !core_reset || release_pending_next;
     assign table_locked = !core_reset && swap_shown;
@@ -234,7 +263,7 @@
                 case (decide_word)
                     CTRL_WORD: read_value[1:0] = {soft_reset_next, stop_next};
                     SWAP_WORD: read_value[0] = swap_shown;
-                    STATUS_WORD: read_value[3:0] = {aligned, swap_shown, core_reset, stop_ack};
+                    STATUS_WORD: read_value[7:0] = {restarts_next, aligned, swap_shown, core_reset, stop_ack};
                     ERROR_WORD: read_value[9:0] = error_next;
                     ID_WORD: read_value = {ID_NAME, revision_value};
                     LEVELS_WORD: read_value = {3'd0, tx_low, 3'd0, tx_high, 5'd0, hold_high, 3'd0, rx_high};
