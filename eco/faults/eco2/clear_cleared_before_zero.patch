# deliberate test bug: the line side shows the cleared phase in the same cycle in which it
# registers the pointer clear, so the host can resume before the zero write
# pointer is written.

--- a/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
+++ b/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
@@ -110,6 +110,7 @@
           line_phase_next = PHASE_CLEARED;
         end else if (host_phase_line == PHASE_REQUEST) begin
           line_clearing_next = 1'b1;
+          line_phase_next    = PHASE_CLEARED;
         end
       end
       PHASE_CLEARED: begin
