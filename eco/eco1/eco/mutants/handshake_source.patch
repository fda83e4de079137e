deliberate test bug: handshake_source (a planted fault of ECO 1's clip logic, for make eco1-clip-mutants)
diff -ruN ma/rtl/murnau_csw.sv mb/rtl/murnau_csw.sv
--- a/rtl/murnau_csw.sv	2026-12-24 19:51:20.810063711 +0000
+++ b/rtl/murnau_csw.sv	2026-12-24 19:51:21.024407875 +0000
@@ -689,7 +689,7 @@
     event_handshake clip2_event (
         .source_clk   (clk_core_gated),
         .source_rst_n (core_rst_n),
-        .source_event (clip[2]),
+        .source_event (clip[3]),
         .hclk         (hclk),
         .hrst_n       (hrst_n),
         .event_seen   (error_event[8])
