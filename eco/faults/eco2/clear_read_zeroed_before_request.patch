# deliberate test bug: the host side zeroes its read pointers on a host cause, before the line
# side has raised a request and stopped using them.

--- a/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
+++ b/build/eco2/src/rtl/lunette_dsk_fifo_clear.sv
@@ -211,7 +211,7 @@
       host_need_q          <= host_need_next;
       host_request_q       <= host_need_next;
       host_busy_q          <= host_busy_next;
-      host_pointer_clear_q <= line_phase_host == PHASE_REQUEST;
+      host_pointer_clear_q <= line_phase_host == PHASE_REQUEST || skew_restart_pulse;
       restart_q            <= !host_busy_q && host_busy_next;
     end
   end
