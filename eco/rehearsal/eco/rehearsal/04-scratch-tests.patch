--- a/tb/murnau_csw_tb.sv
+++ b/tb/murnau_csw_tb.sv
@@ -1845,7 +1845,9 @@
     bus_write(COEF + 12'h00b, 32'h0000_1234);
     bus_expect(COEF + 12'h008, 32'h0000_1234, "COEF[2] written with address bits 1:0 set");
     bus_write(CTRL, 32'hffff_fffc);
-    bus_expect(CTRL, 0, "CTRL after writing unused bits");
+    bus_expect(CTRL, 32'h80, "CTRL after writing unused bits, SCRATCH set");
+    bus_write(CTRL, 0);
+    bus_expect(CTRL, 0, "CTRL with SCRATCH clear");
 
     // a transfer to the same word right behind a write sees the new value
     for (int n = 0; n < 4; n++) begin
--- a/tests/unit/periphery/ahb_regs_tb.sv
+++ b/tests/unit/periphery/ahb_regs_tb.sv
@@ -456,6 +456,12 @@
         expect_read(SWAP, 32'd0);
         expect_read(STATUS, 32'h0000_0008);
 
+        // SCRATCH, CTRL bit 7
+        write_word(CTRL, 32'h80);
+        expect_read(CTRL, 32'h80);
+        write_word(CTRL, 32'h0);
+        expect_read(CTRL, 32'd0);
+
         // LEVELS, Gray-coded in their own domains
         rx_high_gray = 5'b11000;
         hold_high_gray = 3'b110;
