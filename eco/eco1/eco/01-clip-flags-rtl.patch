diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv	2026-12-24 17:13:18.249796839 +0000
+++ b/rtl/ahb_regs.sv	2026-12-24 17:13:30.848588709 +0000
@@ -33,7 +33,7 @@
     input  logic          stop_ack,
     input  logic          core_reset,
     input  logic          core_aligned,
-    input  logic [5:0]    error_event,
+    input  logic [9:0]    error_event,
     input  logic [4:0]    rx_high_gray,
     input  logic [2:0]    hold_high_gray,
     input  logic [4:0]    tx_high_gray,
@@ -73,8 +73,8 @@
     logic        swap_shown;
     logic        coef_locked;
     logic        table_locked;
-    logic [5:0]  error_flags;
-    logic [5:0]  error_next;
+    logic [9:0]  error_flags;
+    logic [9:0]  error_next;
 
     logic        swap_done;
     logic        aligned;
@@ -179,7 +179,7 @@
     assign error_write = write_pending && write_word == ERROR_WORD;
     assign stop_next = ctrl_write ? ahb_wdata[0] : stop;
     assign soft_reset_next = ctrl_write ? ahb_wdata[1] : soft_reset;
-    assign error_next = error_event | (error_flags & ~({6{error_write}} & ahb_wdata[5:0]));
+    assign error_next = error_event | (error_flags & ~({10{error_write}} & ahb_wdata[9:0]));
 
     // permission to write coefficients ends with the write that releases the stop, and stays
     // ended until the acknowledge falls
@@ -225,7 +225,7 @@
                     CTRL_WORD: read_value[1:0] = {soft_reset_next, stop_next};
                     SWAP_WORD: read_value[0] = swap_shown;
                     STATUS_WORD: read_value[3:0] = {aligned, swap_shown, core_reset, stop_ack};
-                    ERROR_WORD: read_value[5:0] = error_next;
+                    ERROR_WORD: read_value[9:0] = error_next;
                     ID_WORD: read_value = ID_VALUE;
                     LEVELS_WORD: read_value = {3'd0, tx_low, 3'd0, tx_high, 5'd0, hold_high, 3'd0, rx_high};
                     default: read_value = 32'd0;
@@ -287,7 +287,7 @@
             release_pending <= 1'b0;
             swap_pending <= 1'b0;
             swap_request <= 1'b0;
-            error_flags <= 6'd0;
+            error_flags <= 10'd0;
         end else begin
             stop <= stop_next;
             soft_reset <= soft_reset_next;
diff -ruN a/rtl/murnau_csw.sv b/rtl/murnau_csw.sv
--- a/rtl/murnau_csw.sv	2026-12-24 17:13:18.251541019 +0000
+++ b/rtl/murnau_csw.sv	2026-12-24 17:13:30.848947412 +0000
@@ -120,7 +120,7 @@
     logic          swap_request;
     logic          swap_acknowledge;
     logic          aligned;
-    logic [5:0]    error_event;
+    logic [9:0]    error_event;
     logic [2:0]    hold_high_gray;
     logic [4:0]    tx_high_gray;
     logic [4:0]    tx_low_gray;
@@ -171,6 +171,7 @@
     logic          rx_order_error;
     logic          rx_marker_error;
     logic          hold_overflow;
+    logic [3:0]    clip;
 
     logic          dly0_write_enable, dly1_write_enable;
     logic [7:0]    dly0_write_address, dly1_write_address;
@@ -459,7 +460,8 @@
         .tx_write           (tx_write),
         .tx_write_gate      (tx_write_gate),
         .tx_write_beam      (tx_write_beam),
-        .tx_write_data      (tx_write_data)
+        .tx_write_data      (tx_write_data),
+        .clip               (clip)
     );
 
     // coefficient and table storage, each beside its readers
@@ -666,6 +668,42 @@
         .event_seen   (error_event[5])
     );
 
+    event_handshake clip0_event (
+        .source_clk   (clk_core_gated),
+        .source_rst_n (core_rst_n),
+        .source_event (clip[0]),
+        .hclk         (hclk),
+        .hrst_n       (hrst_n),
+        .event_seen   (error_event[6])
+    );
+
+    event_handshake clip1_event (
+        .source_clk   (clk_core_gated),
+        .source_rst_n (core_rst_n),
+        .source_event (clip[1]),
+        .hclk         (hclk),
+        .hrst_n       (hrst_n),
+        .event_seen   (error_event[7])
+    );
+
+    event_handshake clip2_event (
+        .source_clk   (clk_core_gated),
+        .source_rst_n (core_rst_n),
+        .source_event (clip[2]),
+        .hclk         (hclk),
+        .hrst_n       (hrst_n),
+        .event_seen   (error_event[8])
+    );
+
+    event_handshake clip3_event (
+        .source_clk   (clk_core_gated),
+        .source_rst_n (core_rst_n),
+        .source_event (clip[3]),
+        .hclk         (hclk),
+        .hrst_n       (hrst_n),
+        .event_seen   (error_event[9])
+    );
+
     // pass-through
     passthrough passthrough (
         .clk_pt       (clk_pt),
diff -ruN a/rtl/synthesis_mac.sv b/rtl/synthesis_mac.sv
--- a/rtl/synthesis_mac.sv	2026-12-24 17:13:18.252807544 +0000
+++ b/rtl/synthesis_mac.sv	2026-12-24 17:13:30.848289789 +0000
@@ -41,7 +41,8 @@
     output logic          tx_write,
     output logic          tx_write_gate,
     output logic [1:0]    tx_write_beam,
-    output logic [48:0]   tx_write_data
+    output logic [48:0]   tx_write_data,
+    output logic [3:0]    clip
 );
 
     logic               running;
@@ -75,6 +76,7 @@
     logic signed [15:0] total [4];
     logic signed [15:0] total_q [4];
     logic signed [11:0] sample [4];
+    logic [3:0]         clamped;
 
     logic               writeback_valid;
     logic               writeback_gate;
@@ -99,6 +101,10 @@
         end
     endfunction
 
+    function automatic logic clamps12(input logic signed [14:0] value);
+        return value > 15'sd2047 || value < -15'sd2048;
+    endfunction
+
     // pass sequence, tap row r = count[5:4], pair i = count[3:0]
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -280,6 +286,21 @@
         end
     end
 
+    // clamps of the output saturation, by beam, in the cycle that writes the samples
+    always_comb begin
+        for (int word = 0; word < 4; word++) begin
+            clamped[word] = clamps12(15'((17'(total_q[word]) + 17'sd2) >>> 2));
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clip <= 4'd0;
+        end else begin
+            clip <= {4{stage_output[3] && |clamped}} & (4'd1 << beam);
+        end
+    end
+
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             tx_write <= 1'b0;
