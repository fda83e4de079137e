deliberate test bug: clip_beam (a planted fault of ECO 1's clip logic, for make eco1-clip-mutants)
diff -ruN ma/rtl/synthesis_mac.sv mb/rtl/synthesis_mac.sv
--- a/rtl/synthesis_mac.sv	2026-12-24 19:51:20.811427889 +0000
+++ b/rtl/synthesis_mac.sv	2026-12-24 19:51:20.995526148 +0000
@@ -297,7 +297,7 @@
         if (!rst_n) begin
             clip <= 4'd0;
         end else begin
-            clip <= {4{stage_output[3] && |clamped}} & (4'd1 << beam);
+            clip <= {4{stage_output[3] && |clamped}} & (4'd1 << (beam ^ 2'd1));
         end
     end
 
