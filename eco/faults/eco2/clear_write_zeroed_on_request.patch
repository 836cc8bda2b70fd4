# deliberate test bug: the line side zeroes its write pointers as soon as it raises its request,
# before the host copy shows the request, so the host can still be using them.

--- a/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
+++ b/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
@@ -108,7 +108,7 @@
       PHASE_REQUEST: begin
         if (line_clearing_q) begin
           line_phase_next = PHASE_CLEARED;
-        end else if (host_phase_line == PHASE_REQUEST) begin
+        end else begin
           line_clearing_next = 1'b1;
         end
       end
