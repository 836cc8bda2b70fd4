# deliberate test bug: the line side leaves the cleared phase without waiting for the host copy to
# show it, so it resumes before the host has stopped zeroing its read pointers.

--- a/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
+++ b/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
@@ -113,7 +113,7 @@
         end
       end
       PHASE_CLEARED: begin
-        if (host_phase_line == PHASE_CLEARED) begin
+        if (1'b1) begin
           line_phase_next = PHASE_RELEASE;
         end
       end
