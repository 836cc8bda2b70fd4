# deliberate test bug: the line half of the handshake is reset by the line reset alone, so a host
# reset leaves the line side in the middle of a step that the host has lost.

--- a/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
+++ b/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
@@ -48,7 +48,7 @@
 
   lunette_dsk_reset_sync u_line_reset_sync (
     .clk       (line_clk),
-    .rst_n     (either_reset_n),
+    .rst_n     (line_rst_n),
     .test_mode (test_mode),
     .reset_n   (line_reset_n)
   );
