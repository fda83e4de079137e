deliberate test bug: clamp_threshold (a planted fault of ECO 1's clip logic, for make eco1-clip-mutants)
diff -ruN ma/rtl/synthesis_mac.sv mb/rtl/synthesis_mac.sv
--- a/rtl/synthesis_mac.sv	2026-12-24 19:51:20.811427889 +0000
+++ b/rtl/synthesis_mac.sv	2026-12-24 19:51:21.006006580 +0000
@@ -102,7 +102,7 @@
     endfunction
 
     function automatic logic clamps12(input logic signed [14:0] value);
-        return value > 15'sd2047 || value < -15'sd2048;
+        return value > 15'sd2048 || value < -15'sd2048;
     endfunction
 
     // pass sequence, tap row r = count[5:4], pair i = count[3:0]
