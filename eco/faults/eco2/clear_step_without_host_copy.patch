# deliberate test bug: the line side leaves the release phase without waiting for the host copy
# to show it, so two steps of the phase can be in flight and the host can see
# a request that was never made.

--- a/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
+++ b/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
@@ -118,7 +118,7 @@
         end
       end
       default: begin
-        if (host_phase_line == PHASE_RELEASE) begin
+        if (1'b1) begin
           line_phase_next = PHASE_IDLE;
         end
       end
