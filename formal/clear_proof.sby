# =============================================================================
# clear_proof.sby : proof of the FIFO clear and pointers
# =============================================================================

[tasks]
handshake
short_reset
settled
pointer_occupancy_in_range pointer
pointer_host_view_behind pointer
pointer_line_view_ahead pointer
pointer_no_underflow pointer
pointer_no_overflow pointer
pointer_no_overwrite pointer
pointer_line_frees_after_read pointer
pointer_published_after_write pointer
pointer_published_after_read pointer
pointer_host_write_value_fresh pointer
pointer_line_read_value_fresh pointer
pointer_write_arrived_in_order pointer
pointer_read_arrived_in_order pointer
pointer_write_chain pointer
pointer_read_chain pointer
pointer_ring_read_first pointer
pointer_ring_write_next pointer
pointer_ring_within_depth pointer
pointer_write_fresh pointer
pointer_read_fresh pointer
pointer_value_edges_ahead pointer
pointer_host_flags_behind pointer
pointer_known_after_start pointer
pointer_read_after_start pointer
pointer_host_zeroing pointer
pointer_line_zeroing pointer
pointer_power_up_clear pointer
pointer_reset_copies_agree pointer
pointer_pointer_clear_while_busy pointer
pointer_clear_registers_agree pointer
pointer_reset_edges_in_range pointer
pointer_line_run_bounded pointer
pointer_host_run_bounded pointer
pointer_published_line_phase pointer
pointer_published_host_phase pointer
pointer_published_host_request pointer
pointer_published_line_taken pointer
pointer_published_host_taken pointer

[options]
# The time-out of every task counts from the start of the run, also while
# the task waits for a job slot, so every task takes the same limit, just
# under the wall time of the make target.
handshake: mode prove
handshake: timeout 3300
short_reset: mode prove
short_reset: timeout 3300
settled: mode prove
settled: timeout 3300
pointer: mode prove
pointer: depth 1
pointer: timeout 3300
multiclock on

[engines]
handshake: abc pdr
short_reset: abc pdr
settled: abc pdr
pointer: smtbmc yices

[script]
read_verilog -formal -sv lunette_dsk_formal_models.sv

# The register file holds no pointer state and is left out. Edge caps of 0
# leave the clock ratio free in both directions. The short reset task repeats
# the handshake properties with resets of one cycle.
read_slang --blackboxed-module lunette_dsk_sram \
    lunette_dsk_pkg.sv lunette_dsk_sync.sv lunette_dsk_reset_sync.sv \
    fakeregfile_128x64.sv lunette_dsk_sram.sv \
    lunette_dsk_fifo.sv lunette_dsk_fifo_clear.sv lunette_dsk_clear_harness.sv \
    --top lunette_dsk_clear_harness \
    -G LINE_EDGES_PER_HOST=0 -G HOST_EDGES_PER_LINE=0 \
handshake: -G RESET_CYCLES=16
settled: -G RESET_CYCLES=16
pointer: -G RESET_CYCLES=16
short_reset: -G RESET_CYCLES=1
delete t:lunette_dsk_sram

# Late arrival in front of every synchronizer. The buffer that drives each
# d input is moved onto the harness net that the late model takes, so the
# model follows whatever the RTL publishes. The count fails elaboration when
# that buffer is not found exactly once.
cd lunette_dsk_clear_harness
--pycode-begin--
crossings = (
    ("u_clear.u_line_phase_sync.d",               "line_phase_published",   "line_phase_arrived"),
    ("u_clear.u_host_phase_sync.d",               "host_phase_published",   "host_phase_arrived"),
    ("u_clear.u_host_request_sync.d",             "host_request_published", "host_request_arrived"),
    ("u_fifo.u_write_pointer_sync.d",             "write_published",        "write_arrived"),
    ("u_fifo.u_read_pointer_sync.d",              "read_published",         "read_arrived"),
    ("u_clear.u_line_reset_sync.partner_taken",   "host_taken_published",   "host_taken_arrived"),
    ("u_clear.u_host_reset_sync.partner_taken",   "line_taken_published",   "line_taken_arrived"),
)
for port, published, arrived in crossings:
    output("rename -wire -suffix _source w:" + port + " %ci1:+[Y]")
    output("select -assert-count 1 c:" + port + "_source")
    output("connect -unset " + published)
    output("connect -port " + port + "_source Y " + published)
    output("connect -unset " + port)
    output("connect -set " + port + " " + arrived)
--pycode-end--
cd ..

hierarchy -check -top lunette_dsk_clear_harness
prep -top lunette_dsk_clear_harness

# Property groups
select -set handshake lunette_dsk_clear_harness/late_arrival_wired \
    lunette_dsk_clear_harness/write_gray_coherent lunette_dsk_clear_harness/read_gray_coherent \
    lunette_dsk_clear_harness/host_write_pointer_fresh lunette_dsk_clear_harness/line_read_pointer_fresh \
    lunette_dsk_clear_harness/pointers_cleared \
    lunette_dsk_clear_harness/write_zeroed_while_host_busy lunette_dsk_clear_harness/read_zeroed_while_line_busy \
    lunette_dsk_clear_harness/line_resumes_at_zero lunette_dsk_clear_harness/host_resumes_at_zero
select -assert-count 10 @handshake
select -set pointers lunette_dsk_clear_harness/occupancy_in_range lunette_dsk_clear_harness/host_view_behind lunette_dsk_clear_harness/line_view_ahead \
    lunette_dsk_clear_harness/no_underflow lunette_dsk_clear_harness/no_overflow lunette_dsk_clear_harness/no_overwrite \
    lunette_dsk_clear_harness/line_frees_after_read lunette_dsk_clear_harness/published_after_write \
    lunette_dsk_clear_harness/published_after_read lunette_dsk_clear_harness/host_write_value_fresh \
    lunette_dsk_clear_harness/line_read_value_fresh lunette_dsk_clear_harness/write_arrived_in_order lunette_dsk_clear_harness/read_arrived_in_order \
    lunette_dsk_clear_harness/write_chain lunette_dsk_clear_harness/read_chain lunette_dsk_clear_harness/ring_read_first \
    lunette_dsk_clear_harness/ring_write_next lunette_dsk_clear_harness/ring_within_depth \
    lunette_dsk_clear_harness/write_fresh lunette_dsk_clear_harness/read_fresh \
    lunette_dsk_clear_harness/value_edges_ahead lunette_dsk_clear_harness/host_flags_behind \
    lunette_dsk_clear_harness/known_after_start lunette_dsk_clear_harness/read_after_start \
    lunette_dsk_clear_harness/power_up_clear lunette_dsk_clear_harness/host_zeroing \
    lunette_dsk_clear_harness/line_zeroing lunette_dsk_clear_harness/reset_copies_agree lunette_dsk_clear_harness/pointer_clear_while_busy \
    lunette_dsk_clear_harness/clear_registers_agree lunette_dsk_clear_harness/reset_edges_in_range lunette_dsk_clear_harness/line_run_bounded \
    lunette_dsk_clear_harness/host_run_bounded \
    lunette_dsk_clear_harness/published_line_phase lunette_dsk_clear_harness/published_host_phase \
    lunette_dsk_clear_harness/published_host_request lunette_dsk_clear_harness/published_line_taken \
    lunette_dsk_clear_harness/published_host_taken
select -assert-count 38 @pointers
select -set settled lunette_dsk_clear_harness/line_copies_settled lunette_dsk_clear_harness/host_copies_settled
select -assert-count 2 @settled
handshake: delete @pointers @settled
short_reset: delete @pointers @settled
settled: delete @pointers
settled: chformal -assert2assume @handshake

# Each pointer task proves one property by induction over one step of the
# global clock. The handshake properties, which the handshake task proves,
# hold in both steps. The other pointer properties are assumed in the first
# step only, so the tasks together prove that all of them hold at once.
pointer: chformal -assert2assume @handshake @settled
--pycode-begin--
if "pointer" in tags:
    output("select -set target lunette_dsk_clear_harness/" + task[len("pointer_"):])
    output("select -assert-count 1 @target")
    output("select -set others @pointers @target %d")
    output("chformal -assert2assume @others")
    output("chformal -assume -delay 1 @others")
--pycode-end--

[files]
rtl/lunette_dsk_pkg.sv
rtl/lunette_dsk_sync.sv
rtl/lunette_dsk_reset_sync.sv
macros/fakeregfile_128x64.sv
rtl/lunette_dsk_sram.sv
rtl/lunette_dsk_fifo.sv
rtl/lunette_dsk_fifo_clear.sv
formal/lunette_dsk_formal_models.sv
formal/lunette_dsk_clear_harness.sv
