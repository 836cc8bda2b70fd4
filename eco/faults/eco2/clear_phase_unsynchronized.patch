# deliberate test bug: the line side reads the host phase straight from the host register, without
# its synchronizer, so it can act on a copy that the host has not finished.

--- a/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
+++ b/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
@@ -83,9 +83,11 @@
     .clk   (line_clk),
     .rst_n (line_reset_n),
     .d     (host_phase_q),
-    .q     (host_phase_line)
+    .q     ()
   );
 
+  assign host_phase_line = host_phase_q;
+
   lunette_dsk_sync u_host_request_sync (
     .clk   (line_clk),
     .rst_n (line_reset_n),
