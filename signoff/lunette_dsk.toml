# =============================================================================
# lunette_dsk.toml : sign-off configuration of the block
# =============================================================================

include = "signoff/lunette_dsk.limits.toml"
design  = "design.json"

# The block holds 1.0% of the specification's 2.5% per rail, the top the rest
[[goal]]
figure = "ir_drop_pct"
max    = 1.0

# Logic power of release 2.0 at most 70% of release 1.2's in the same workload
# and window. Run power-1.2 on the release 1.2 layout gave power_mw 129.63 and
# macro_power_mw 95.34, so 34.29 mW of logic, and 70% of it is 24.0 mW.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 24.0

[files]
synth = "build/flow/synth/lunette_dsk.v"
def   = "build/flow/final/lunette_dsk.def"
gds   = "build/flow/final/lunette_dsk.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/lunette_dsk_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lunette_dsk_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/lunette_dsk_capture.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The kit gives the LEF and the typical Liberty. Its own model has other
# ports, so the project's model stands in.
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo*write_gray_q*", "u_fifo*freed_gray_q*"]
reason = "Gray pointers of the lane FIFOs: the write pointer, and the read pointer as it stands once the SRAM has read the slot"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_fifo_clear.line_phase_q*", "u_fifo_clear.host_phase_q*", "u_fifo_clear.host_request_q*"]
gated_by = ["u_fifo_clear.u_line_reset_sync.stage4_q", "u_fifo_clear.u_line_reset_sync.partner2_q",
            "u_fifo_clear.u_host_reset_sync.stage4_q", "u_fifo_clear.u_host_reset_sync.partner2_q"]
reason   = "two-bit Gray phase of each side of the FIFO clear handshake and the host's clear request, each bit synchronized alone; each synchronizer is cleared by its half's reset, which the last flops of that half's reset synchronizer give"

# A reset of either side resets both halves of the clear. Each input is
# listed only into the far side's catch flops. Listed into both, it made
# every other register that samples it an unlisted crossing. The second catch
# flop rises only once its half's registers are held, and the other half reads
# it as that half's taken flag, so it is no plain synchronizer stage: its
# entry is of the scheme that the sign-off takes on its reason alone.
[[crossing]]
scheme   = "reset"
from     = ["host_rst_n"]
to       = ["u_fifo_clear.u_line_reset_sync.stage1_q"]
modes    = ["func"]
gated_by = ["u_fifo_clear.u_line_reset_sync.stage2_q", "u_fifo_clear.u_line_reset_sync.stage3_q",
            "u_fifo_clear.u_line_reset_sync.stage4_q"]
reason   = "host reset into the first catch flop of the line side's reset synchronizer of the FIFO clear, caught at once and passed to the line logic through the second catch flop and two plain flops on line_clk"

[[crossing]]
scheme = "other"
from   = ["host_rst_n"]
to     = ["u_fifo_clear.u_line_reset_sync.stage2_q"]
modes  = ["func"]
reason = "host reset into the second catch flop of the line side's reset synchronizer, which feeds the two plain flops on line_clk, holds itself, and is read on host_clk through two plain flops; the clear's proof covers this order with the clock ratio free and make reset-structure checks that nothing else takes it"

[[crossing]]
scheme   = "reset"
from     = ["line_rst_n"]
to       = ["u_fifo_clear.u_host_reset_sync.stage1_q"]
modes    = ["func"]
gated_by = ["u_fifo_clear.u_host_reset_sync.stage2_q", "u_fifo_clear.u_host_reset_sync.stage3_q",
            "u_fifo_clear.u_host_reset_sync.stage4_q"]
reason   = "line reset into the first catch flop of the host side's reset synchronizer of the FIFO clear, caught at once and passed to the host logic through the second catch flop and two plain flops on host_clk"

[[crossing]]
scheme = "other"
from   = ["line_rst_n"]
to     = ["u_fifo_clear.u_host_reset_sync.stage2_q"]
modes  = ["func"]
reason = "line reset into the second catch flop of the host side's reset synchronizer, which feeds the two plain flops on host_clk, holds itself, and is read on line_clk through two plain flops; the clear's proof covers this order with the clock ratio free and make reset-structure checks that nothing else takes it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_clear.u_line_reset_sync.stage2_q", "u_fifo_clear.u_host_reset_sync.stage2_q"]
reason = "second catch flop of each half's reset synchronizer of the FIFO clear, a level that tells the other half that this half has taken the reset, synchronized on the other side's clock"

[[crossing]]
scheme = "static"
from   = ["line_rst_n", "host_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets high through every shift, and the shift constraints hold them at 1"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.line_config_request*", "u_ring.host_config_request*", "u_ring.snapshot_request*",
          "u_ring_line_port.config_acknowledge*", "u_ring_line_port.snapshot_acknowledge*", "u_ring_line_port.reload_request*",
          "u_ring_host_port.config_acknowledge*", "u_ring_host_port.snapshot_acknowledge*", "u_ring_host_port.reload_request*"]
reason = "four-phase request and acknowledge levels between the ring node and its line and host ports; the host port's reload request is also synchronized alone into the arm, which waits for the host configuration"

[[crossing]]
scheme = "synchroniser"
from   = ["u_lane*u_lock.state_q*", "u_deskew.started_q*"]
reason = "lock flags and the reading status, each bit a level that is synchronized alone"

[[crossing]]
scheme = "synchroniser"
from   = ["u_line_occ.trigger_q*", "u_host_occ.trigger_q*"]
reason = "capture trigger of each clock controller into a synchronizer on the raw PLL clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.line_held_*", "u_ring.host_held_*"]
reason = "held configuration, loaded by the fast domains only on their synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_line_port.snap_*", "u_ring_host_port.snap_*"]
reason = "held snapshot copies, read by the ring node only after both synchronized acknowledges have fallen"

[[crossing]]
scheme = "qualified"
from   = ["u_arm.number_q*"]
reason = "lane numbers, held from the arm and captured by the host at the first read, which follows the synchronized write pointers"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test inputs that change only between patterns, under the tester protocol of the interface document; each clock controller synchronizes test_mode before its gate"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# -----------------------------------------------------------------------------
# Skew beyond the demapper's rule, and a host clock stop in a clear
# -----------------------------------------------------------------------------

# The bench already holds the twelve runs that the design description allows,
# so these runs go in as a second bench of the same top. The clock stop runs are
# within the clocking of release 1.1 and later only.
[[extra_bench]]
top      = "lunette_dsk_tb"
files    = ["tb/lunette_dsk_tb.sv"]
plusargs = ["+test=skew_limit", "+test=skew_check", "+test=skew_overflow", "+test=skew_gap", "+test=skew_split",
            "+test=clear_stall", "+test=reset_full", "+test=clear_write"]

# Lane tracker cases of the evaluate flag that the locked bench does not tell
# apart: a failing CANDIDATE and a lock loss, each followed into a new dwell
[[extra_bench]]
top      = "lunette_dsk_power_tb"
files    = ["tb/lunette_dsk_power_tb.sv"]
plusargs = ["+test=candidate_drop", "+test=lock_loss"]

# Events at the ports: a host clock stop after a read is loaded, a line reset
# just after a common word, a shorter MARKER_PERIOD in LOCK and in SEARCH, a
# host reset while line_clk is stopped in a clear, a host reset inside a ring
# reset that holds the host configuration back, and a line reset inside a ring
# reset that holds the line configuration back
[[extra_bench]]
top      = "lunette_dsk_events_tb"
files    = ["tb/lunette_dsk_events_tb.sv"]
plusargs = ["+test=read_stop", "+test=reset_window", "+test=period_locked", "+test=period_search",
            "+test=reset_partner", "+test=late_load", "+test=line_load"]

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The abstract and the timing views of release 2.2 are kept in views/2.2 and
# rebuilt by make handoff from the final database
[[rebuilt]]
committed = "views/2.2/lunette_dsk.lef"
built     = "build/flow/handoff/lunette_dsk.lef"

[[rebuilt]]
committed = "views/2.2/lunette_dsk_ss.lib"
built     = "build/flow/handoff/lunette_dsk_ss.lib"

[[rebuilt]]
committed = "views/2.2/lunette_dsk_ff.lib"
built     = "build/flow/handoff/lunette_dsk_ff.lib"

# -----------------------------------------------------------------------------
# Faults in the FIFO clear
# -----------------------------------------------------------------------------

# Each breaks one ordering rule of the clear, and the proof of the property
# named must fail on it

[[fault]]
patch   = "tests/faults/clear_write_zeroed_on_request.patch"
command = "make clear-rule PROPERTY=pointers_cleared"
says    = "lunette_dsk_clear_harness.pointers_cleared"

[[fault]]
patch   = "tests/faults/clear_read_zeroed_before_request.patch"
command = "make clear-rule PROPERTY=line_read_pointer_fresh"
says    = "lunette_dsk_clear_harness.line_read_pointer_fresh"

[[fault]]
patch   = "tests/faults/clear_phase_unsynchronized.patch"
command = "make clear-rule PROPERTY=line_read_pointer_fresh"
says    = "lunette_dsk_clear_harness.line_read_pointer_fresh"

[[fault]]
patch   = "tests/faults/clear_read_zeroed_on_release.patch"
command = "make clear-rule PROPERTY=line_read_pointer_fresh"
says    = "lunette_dsk_clear_harness.line_read_pointer_fresh"

[[fault]]
patch   = "tests/faults/clear_resume_before_host_copy.patch"
command = "make clear-rule PROPERTY=read_zeroed_while_line_busy"
says    = "lunette_dsk_clear_harness.read_zeroed_while_line_busy"

[[fault]]
patch   = "tests/faults/clear_step_without_host_copy.patch"
command = "make clear-rule PROPERTY=read_zeroed_while_line_busy"
says    = "lunette_dsk_clear_harness.read_zeroed_while_line_busy"

[[fault]]
patch   = "tests/faults/clear_cleared_before_zero.patch"
command = "make clear-rule PROPERTY=write_zeroed_while_host_busy"
says    = "lunette_dsk_clear_harness.write_zeroed_while_host_busy"

[[fault]]
patch   = "tests/faults/clear_half_leaves_before_partner.patch"
command = "make clear-rule PROPERTY=write_zeroed_while_host_busy"
says    = "lunette_dsk_clear_harness.write_zeroed_while_host_busy"

# The FIFO publishes the read pointer of release 2.0, before the SRAM read,
# and the pointer task of the property named must fail on it
[[fault]]
patch   = "tests/faults/fifo_read_pointer_published_early.patch"
command = "make clear-proof-pointers CLEAR_POINTER_TASKS=pointer_published_after_read"
says    = "lunette_dsk_clear_harness.published_after_read"

# The FIFO publishes the next write pointer, before the SRAM write, and the
# pointer task of the property named must fail on it
[[fault]]
patch   = "tests/faults/fifo_write_pointer_published_early.patch"
command = "make clear-proof-pointers CLEAR_POINTER_TASKS=pointer_published_after_write"
says    = "lunette_dsk_clear_harness.published_after_write"

# The line port loads its configuration without waiting for the ring's
# request, so after a line reset inside a ring reset the lanes search on the
# held registers and lock; the events bench's run line_load must fail on it
[[fault]]
patch   = "tests/faults/ring_line_load_without_request.patch"
command = "make events-run EVENTS_TEST=line_load"
says    = "errors in test line_load"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The 478.7 Gb/s run gives the activity. The supply enters only where the
# top's M8 straps cross the block's M7 straps.
# Feed points generated by flow/feed_points.py
# M8 straps 1.6 um wide, 5.4 um apart on each net, the first VDD
# strap at y = 2.0 um and the first VSS strap at y = 4.7 um.
[power]
workload = "test=line_rate"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"
sources.VDD = [
    ["M7", 3.72, 2.0], ["M7", 3.72, 7.4], ["M7", 3.72, 12.8], ["M7", 3.72, 18.2], ["M7", 3.72, 23.6],
    ["M7", 3.72, 29.0], ["M7", 3.72, 34.4], ["M7", 3.72, 39.8], ["M7", 3.72, 45.2], ["M7", 3.72, 50.6],
    ["M7", 3.72, 56.0], ["M7", 3.72, 61.4], ["M7", 3.72, 66.8], ["M7", 3.72, 72.2], ["M7", 3.72, 77.6],
    ["M7", 3.72, 83.0], ["M7", 3.72, 88.4], ["M7", 3.72, 93.8], ["M7", 3.72, 99.2], ["M7", 3.72, 104.6],
    ["M7", 3.72, 110.0], ["M7", 9.12, 2.0], ["M7", 9.12, 7.4], ["M7", 9.12, 12.8], ["M7", 9.12, 18.2],
    ["M7", 9.12, 23.6], ["M7", 9.12, 29.0], ["M7", 9.12, 34.4], ["M7", 9.12, 39.8], ["M7", 9.12, 45.2],
    ["M7", 9.12, 50.6], ["M7", 9.12, 56.0], ["M7", 9.12, 61.4], ["M7", 9.12, 66.8], ["M7", 9.12, 72.2],
    ["M7", 9.12, 77.6], ["M7", 9.12, 83.0], ["M7", 9.12, 88.4], ["M7", 9.12, 93.8], ["M7", 9.12, 99.2],
    ["M7", 9.12, 104.6], ["M7", 9.12, 110.0], ["M7", 14.52, 2.0], ["M7", 14.52, 7.4], ["M7", 14.52, 12.8],
    ["M7", 14.52, 18.2], ["M7", 14.52, 23.6], ["M7", 14.52, 29.0], ["M7", 14.52, 34.4], ["M7", 14.52, 39.8],
    ["M7", 14.52, 45.2], ["M7", 14.52, 50.6], ["M7", 14.52, 56.0], ["M7", 14.52, 61.4], ["M7", 14.52, 66.8],
    ["M7", 14.52, 72.2], ["M7", 14.52, 77.6], ["M7", 14.52, 83.0], ["M7", 14.52, 88.4], ["M7", 14.52, 93.8],
    ["M7", 14.52, 99.2], ["M7", 14.52, 104.6], ["M7", 14.52, 110.0], ["M7", 19.92, 2.0], ["M7", 19.92, 7.4],
    ["M7", 19.92, 12.8], ["M7", 19.92, 18.2], ["M7", 19.92, 23.6], ["M7", 19.92, 29.0], ["M7", 19.92, 34.4],
    ["M7", 19.92, 39.8], ["M7", 19.92, 45.2], ["M7", 19.92, 50.6], ["M7", 19.92, 56.0], ["M7", 19.92, 61.4],
    ["M7", 19.92, 66.8], ["M7", 19.92, 72.2], ["M7", 19.92, 77.6], ["M7", 19.92, 83.0], ["M7", 19.92, 88.4],
    ["M7", 19.92, 93.8], ["M7", 19.92, 99.2], ["M7", 19.92, 104.6], ["M7", 19.92, 110.0], ["M7", 25.32, 2.0],
    ["M7", 25.32, 7.4], ["M7", 25.32, 12.8], ["M7", 25.32, 18.2], ["M7", 25.32, 23.6], ["M7", 25.32, 29.0],
    ["M7", 25.32, 34.4], ["M7", 25.32, 39.8], ["M7", 25.32, 45.2], ["M7", 25.32, 50.6], ["M7", 25.32, 56.0],
    ["M7", 25.32, 61.4], ["M7", 25.32, 66.8], ["M7", 25.32, 72.2], ["M7", 25.32, 77.6], ["M7", 25.32, 83.0],
    ["M7", 25.32, 88.4], ["M7", 25.32, 93.8], ["M7", 25.32, 99.2], ["M7", 25.32, 104.6], ["M7", 25.32, 110.0],
    ["M7", 30.72, 2.0], ["M7", 30.72, 7.4], ["M7", 30.72, 12.8], ["M7", 30.72, 18.2], ["M7", 30.72, 23.6],
    ["M7", 30.72, 29.0], ["M7", 30.72, 34.4], ["M7", 30.72, 39.8], ["M7", 30.72, 45.2], ["M7", 30.72, 50.6],
    ["M7", 30.72, 56.0], ["M7", 30.72, 61.4], ["M7", 30.72, 66.8], ["M7", 30.72, 72.2], ["M7", 30.72, 77.6],
    ["M7", 30.72, 83.0], ["M7", 30.72, 88.4], ["M7", 30.72, 93.8], ["M7", 30.72, 99.2], ["M7", 30.72, 104.6],
    ["M7", 30.72, 110.0], ["M7", 36.12, 2.0], ["M7", 36.12, 7.4], ["M7", 36.12, 12.8], ["M7", 36.12, 18.2],
    ["M7", 36.12, 23.6], ["M7", 36.12, 29.0], ["M7", 36.12, 34.4], ["M7", 36.12, 39.8], ["M7", 36.12, 45.2],
    ["M7", 36.12, 50.6], ["M7", 36.12, 56.0], ["M7", 36.12, 61.4], ["M7", 36.12, 66.8], ["M7", 36.12, 72.2],
    ["M7", 36.12, 77.6], ["M7", 36.12, 83.0], ["M7", 36.12, 88.4], ["M7", 36.12, 93.8], ["M7", 36.12, 99.2],
    ["M7", 36.12, 104.6], ["M7", 36.12, 110.0], ["M7", 41.52, 2.0], ["M7", 41.52, 7.4], ["M7", 41.52, 12.8],
    ["M7", 41.52, 18.2], ["M7", 41.52, 23.6], ["M7", 41.52, 29.0], ["M7", 41.52, 34.4], ["M7", 41.52, 39.8],
    ["M7", 41.52, 45.2], ["M7", 41.52, 50.6], ["M7", 41.52, 56.0], ["M7", 41.52, 61.4], ["M7", 41.52, 66.8],
    ["M7", 41.52, 72.2], ["M7", 41.52, 77.6], ["M7", 41.52, 83.0], ["M7", 41.52, 88.4], ["M7", 41.52, 93.8],
    ["M7", 41.52, 99.2], ["M7", 41.52, 104.6], ["M7", 41.52, 110.0], ["M7", 46.92, 2.0], ["M7", 46.92, 7.4],
    ["M7", 46.92, 12.8], ["M7", 46.92, 18.2], ["M7", 46.92, 23.6], ["M7", 46.92, 29.0], ["M7", 46.92, 34.4],
    ["M7", 46.92, 39.8], ["M7", 46.92, 45.2], ["M7", 46.92, 50.6], ["M7", 46.92, 56.0], ["M7", 46.92, 61.4],
    ["M7", 46.92, 66.8], ["M7", 46.92, 72.2], ["M7", 46.92, 77.6], ["M7", 46.92, 83.0], ["M7", 46.92, 88.4],
    ["M7", 46.92, 93.8], ["M7", 46.92, 99.2], ["M7", 46.92, 104.6], ["M7", 46.92, 110.0], ["M7", 52.32, 2.0],
    ["M7", 52.32, 7.4], ["M7", 52.32, 12.8], ["M7", 52.32, 18.2], ["M7", 52.32, 23.6], ["M7", 52.32, 29.0],
    ["M7", 52.32, 34.4], ["M7", 52.32, 39.8], ["M7", 52.32, 45.2], ["M7", 52.32, 50.6], ["M7", 52.32, 56.0],
    ["M7", 52.32, 61.4], ["M7", 52.32, 66.8], ["M7", 52.32, 72.2], ["M7", 52.32, 77.6], ["M7", 52.32, 83.0],
    ["M7", 52.32, 88.4], ["M7", 52.32, 93.8], ["M7", 52.32, 99.2], ["M7", 52.32, 104.6], ["M7", 52.32, 110.0],
    ["M7", 57.72, 2.0], ["M7", 57.72, 7.4], ["M7", 57.72, 12.8], ["M7", 57.72, 18.2], ["M7", 57.72, 23.6],
    ["M7", 57.72, 29.0], ["M7", 57.72, 34.4], ["M7", 57.72, 39.8], ["M7", 57.72, 45.2], ["M7", 57.72, 50.6],
    ["M7", 57.72, 56.0], ["M7", 57.72, 61.4], ["M7", 57.72, 66.8], ["M7", 57.72, 72.2], ["M7", 57.72, 77.6],
    ["M7", 57.72, 83.0], ["M7", 57.72, 88.4], ["M7", 57.72, 93.8], ["M7", 57.72, 99.2], ["M7", 57.72, 104.6],
    ["M7", 57.72, 110.0], ["M7", 63.12, 2.0], ["M7", 63.12, 7.4], ["M7", 63.12, 12.8], ["M7", 63.12, 18.2],
    ["M7", 63.12, 23.6], ["M7", 63.12, 29.0], ["M7", 63.12, 34.4], ["M7", 63.12, 39.8], ["M7", 63.12, 45.2],
    ["M7", 63.12, 50.6], ["M7", 63.12, 56.0], ["M7", 63.12, 61.4], ["M7", 63.12, 66.8], ["M7", 63.12, 72.2],
    ["M7", 63.12, 77.6], ["M7", 63.12, 83.0], ["M7", 63.12, 88.4], ["M7", 63.12, 93.8], ["M7", 63.12, 99.2],
    ["M7", 63.12, 104.6], ["M7", 63.12, 110.0], ["M7", 68.52, 2.0], ["M7", 68.52, 7.4], ["M7", 68.52, 12.8],
    ["M7", 68.52, 18.2], ["M7", 68.52, 23.6], ["M7", 68.52, 29.0], ["M7", 68.52, 34.4], ["M7", 68.52, 39.8],
    ["M7", 68.52, 45.2], ["M7", 68.52, 50.6], ["M7", 68.52, 56.0], ["M7", 68.52, 61.4], ["M7", 68.52, 66.8],
    ["M7", 68.52, 72.2], ["M7", 68.52, 77.6], ["M7", 68.52, 83.0], ["M7", 68.52, 88.4], ["M7", 68.52, 93.8],
    ["M7", 68.52, 99.2], ["M7", 68.52, 104.6], ["M7", 68.52, 110.0], ["M7", 73.92, 2.0], ["M7", 73.92, 7.4],
    ["M7", 73.92, 12.8], ["M7", 73.92, 18.2], ["M7", 73.92, 23.6], ["M7", 73.92, 29.0], ["M7", 73.92, 34.4],
    ["M7", 73.92, 39.8], ["M7", 73.92, 45.2], ["M7", 73.92, 50.6], ["M7", 73.92, 56.0], ["M7", 73.92, 61.4],
    ["M7", 73.92, 66.8], ["M7", 73.92, 72.2], ["M7", 73.92, 77.6], ["M7", 73.92, 83.0], ["M7", 73.92, 88.4],
    ["M7", 73.92, 93.8], ["M7", 73.92, 99.2], ["M7", 73.92, 104.6], ["M7", 73.92, 110.0], ["M7", 79.32, 2.0],
    ["M7", 79.32, 7.4], ["M7", 79.32, 12.8], ["M7", 79.32, 18.2], ["M7", 79.32, 23.6], ["M7", 79.32, 29.0],
    ["M7", 79.32, 34.4], ["M7", 79.32, 39.8], ["M7", 79.32, 45.2], ["M7", 79.32, 50.6], ["M7", 79.32, 56.0],
    ["M7", 79.32, 61.4], ["M7", 79.32, 66.8], ["M7", 79.32, 72.2], ["M7", 79.32, 77.6], ["M7", 79.32, 83.0],
    ["M7", 79.32, 88.4], ["M7", 79.32, 93.8], ["M7", 79.32, 99.2], ["M7", 79.32, 104.6], ["M7", 79.32, 110.0],
    ["M7", 84.72, 2.0], ["M7", 84.72, 7.4], ["M7", 84.72, 12.8], ["M7", 84.72, 18.2], ["M7", 84.72, 23.6],
    ["M7", 84.72, 29.0], ["M7", 84.72, 34.4], ["M7", 84.72, 39.8], ["M7", 84.72, 45.2], ["M7", 84.72, 50.6],
    ["M7", 84.72, 56.0], ["M7", 84.72, 61.4], ["M7", 84.72, 66.8], ["M7", 84.72, 72.2], ["M7", 84.72, 77.6],
    ["M7", 84.72, 83.0], ["M7", 84.72, 88.4], ["M7", 84.72, 93.8], ["M7", 84.72, 99.2], ["M7", 84.72, 104.6],
    ["M7", 84.72, 110.0], ["M7", 90.12, 2.0], ["M7", 90.12, 7.4], ["M7", 90.12, 12.8], ["M7", 90.12, 18.2],
    ["M7", 90.12, 23.6], ["M7", 90.12, 29.0], ["M7", 90.12, 34.4], ["M7", 90.12, 39.8], ["M7", 90.12, 45.2],
    ["M7", 90.12, 50.6], ["M7", 90.12, 56.0], ["M7", 90.12, 61.4], ["M7", 90.12, 66.8], ["M7", 90.12, 72.2],
    ["M7", 90.12, 77.6], ["M7", 90.12, 83.0], ["M7", 90.12, 88.4], ["M7", 90.12, 93.8], ["M7", 90.12, 99.2],
    ["M7", 90.12, 104.6], ["M7", 90.12, 110.0], ["M7", 95.52, 2.0], ["M7", 95.52, 7.4], ["M7", 95.52, 12.8],
    ["M7", 95.52, 18.2], ["M7", 95.52, 23.6], ["M7", 95.52, 29.0], ["M7", 95.52, 34.4], ["M7", 95.52, 39.8],
    ["M7", 95.52, 45.2], ["M7", 95.52, 50.6], ["M7", 95.52, 56.0], ["M7", 95.52, 61.4], ["M7", 95.52, 66.8],
    ["M7", 95.52, 72.2], ["M7", 95.52, 77.6], ["M7", 95.52, 83.0], ["M7", 95.52, 88.4], ["M7", 95.52, 93.8],
    ["M7", 95.52, 99.2], ["M7", 95.52, 104.6], ["M7", 95.52, 110.0], ["M7", 100.92, 2.0], ["M7", 100.92, 7.4],
    ["M7", 100.92, 12.8], ["M7", 100.92, 18.2], ["M7", 100.92, 23.6], ["M7", 100.92, 29.0], ["M7", 100.92, 34.4],
    ["M7", 100.92, 39.8], ["M7", 100.92, 45.2], ["M7", 100.92, 50.6], ["M7", 100.92, 56.0], ["M7", 100.92, 61.4],
    ["M7", 100.92, 66.8], ["M7", 100.92, 72.2], ["M7", 100.92, 77.6], ["M7", 100.92, 83.0], ["M7", 100.92, 88.4],
    ["M7", 100.92, 93.8], ["M7", 100.92, 99.2], ["M7", 100.92, 104.6], ["M7", 100.92, 110.0], ["M7", 106.32, 2.0],
    ["M7", 106.32, 7.4], ["M7", 106.32, 12.8], ["M7", 106.32, 18.2], ["M7", 106.32, 23.6], ["M7", 106.32, 29.0],
    ["M7", 106.32, 34.4], ["M7", 106.32, 39.8], ["M7", 106.32, 45.2], ["M7", 106.32, 50.6], ["M7", 106.32, 56.0],
    ["M7", 106.32, 61.4], ["M7", 106.32, 66.8], ["M7", 106.32, 72.2], ["M7", 106.32, 77.6], ["M7", 106.32, 83.0],
    ["M7", 106.32, 88.4], ["M7", 106.32, 93.8], ["M7", 106.32, 99.2], ["M7", 106.32, 104.6], ["M7", 106.32, 110.0],
    ["M7", 111.72, 2.0], ["M7", 111.72, 7.4], ["M7", 111.72, 12.8], ["M7", 111.72, 18.2], ["M7", 111.72, 23.6],
    ["M7", 111.72, 29.0], ["M7", 111.72, 34.4], ["M7", 111.72, 39.8], ["M7", 111.72, 45.2], ["M7", 111.72, 50.6],
    ["M7", 111.72, 56.0], ["M7", 111.72, 61.4], ["M7", 111.72, 66.8], ["M7", 111.72, 72.2], ["M7", 111.72, 77.6],
    ["M7", 111.72, 83.0], ["M7", 111.72, 88.4], ["M7", 111.72, 93.8], ["M7", 111.72, 99.2], ["M7", 111.72, 104.6],
    ["M7", 111.72, 110.0], ["M7", 117.12, 2.0], ["M7", 117.12, 7.4], ["M7", 117.12, 12.8], ["M7", 117.12, 18.2],
    ["M7", 117.12, 23.6], ["M7", 117.12, 29.0], ["M7", 117.12, 34.4], ["M7", 117.12, 39.8], ["M7", 117.12, 45.2],
    ["M7", 117.12, 50.6], ["M7", 117.12, 56.0], ["M7", 117.12, 61.4], ["M7", 117.12, 66.8], ["M7", 117.12, 72.2],
    ["M7", 117.12, 77.6], ["M7", 117.12, 83.0], ["M7", 117.12, 88.4], ["M7", 117.12, 93.8], ["M7", 117.12, 99.2],
    ["M7", 117.12, 104.6], ["M7", 117.12, 110.0], ["M7", 122.52, 2.0], ["M7", 122.52, 7.4], ["M7", 122.52, 12.8],
    ["M7", 122.52, 18.2], ["M7", 122.52, 23.6], ["M7", 122.52, 29.0], ["M7", 122.52, 34.4], ["M7", 122.52, 39.8],
    ["M7", 122.52, 45.2], ["M7", 122.52, 50.6], ["M7", 122.52, 56.0], ["M7", 122.52, 61.4], ["M7", 122.52, 66.8],
    ["M7", 122.52, 72.2], ["M7", 122.52, 77.6], ["M7", 122.52, 83.0], ["M7", 122.52, 88.4], ["M7", 122.52, 93.8],
    ["M7", 122.52, 99.2], ["M7", 122.52, 104.6], ["M7", 122.52, 110.0], ["M7", 127.92, 2.0], ["M7", 127.92, 7.4],
    ["M7", 127.92, 12.8], ["M7", 127.92, 18.2], ["M7", 127.92, 23.6], ["M7", 127.92, 29.0], ["M7", 127.92, 34.4],
    ["M7", 127.92, 39.8], ["M7", 127.92, 45.2], ["M7", 127.92, 50.6], ["M7", 127.92, 56.0], ["M7", 127.92, 61.4],
    ["M7", 127.92, 66.8], ["M7", 127.92, 72.2], ["M7", 127.92, 77.6], ["M7", 127.92, 83.0], ["M7", 127.92, 88.4],
    ["M7", 127.92, 93.8], ["M7", 127.92, 99.2], ["M7", 127.92, 104.6], ["M7", 127.92, 110.0], ["M7", 133.32, 2.0],
    ["M7", 133.32, 7.4], ["M7", 133.32, 12.8], ["M7", 133.32, 18.2], ["M7", 133.32, 23.6], ["M7", 133.32, 29.0],
    ["M7", 133.32, 34.4], ["M7", 133.32, 39.8], ["M7", 133.32, 45.2], ["M7", 133.32, 50.6], ["M7", 133.32, 56.0],
    ["M7", 133.32, 61.4], ["M7", 133.32, 66.8], ["M7", 133.32, 72.2], ["M7", 133.32, 77.6], ["M7", 133.32, 83.0],
    ["M7", 133.32, 88.4], ["M7", 133.32, 93.8], ["M7", 133.32, 99.2], ["M7", 133.32, 104.6], ["M7", 133.32, 110.0],
    ["M7", 138.72, 2.0], ["M7", 138.72, 7.4], ["M7", 138.72, 12.8], ["M7", 138.72, 18.2], ["M7", 138.72, 23.6],
    ["M7", 138.72, 29.0], ["M7", 138.72, 34.4], ["M7", 138.72, 39.8], ["M7", 138.72, 45.2], ["M7", 138.72, 50.6],
    ["M7", 138.72, 56.0], ["M7", 138.72, 61.4], ["M7", 138.72, 66.8], ["M7", 138.72, 72.2], ["M7", 138.72, 77.6],
    ["M7", 138.72, 83.0], ["M7", 138.72, 88.4], ["M7", 138.72, 93.8], ["M7", 138.72, 99.2], ["M7", 138.72, 104.6],
    ["M7", 138.72, 110.0], ["M7", 144.12, 2.0], ["M7", 144.12, 7.4], ["M7", 144.12, 12.8], ["M7", 144.12, 18.2],
    ["M7", 144.12, 23.6], ["M7", 144.12, 29.0], ["M7", 144.12, 34.4], ["M7", 144.12, 39.8], ["M7", 144.12, 45.2],
    ["M7", 144.12, 50.6], ["M7", 144.12, 56.0], ["M7", 144.12, 61.4], ["M7", 144.12, 66.8], ["M7", 144.12, 72.2],
    ["M7", 144.12, 77.6], ["M7", 144.12, 83.0], ["M7", 144.12, 88.4], ["M7", 144.12, 93.8], ["M7", 144.12, 99.2],
    ["M7", 144.12, 104.6], ["M7", 144.12, 110.0], ["M7", 149.52, 2.0], ["M7", 149.52, 7.4], ["M7", 149.52, 12.8],
    ["M7", 149.52, 18.2], ["M7", 149.52, 23.6], ["M7", 149.52, 29.0], ["M7", 149.52, 34.4], ["M7", 149.52, 39.8],
    ["M7", 149.52, 45.2], ["M7", 149.52, 50.6], ["M7", 149.52, 56.0], ["M7", 149.52, 61.4], ["M7", 149.52, 66.8],
    ["M7", 149.52, 72.2], ["M7", 149.52, 77.6], ["M7", 149.52, 83.0], ["M7", 149.52, 88.4], ["M7", 149.52, 93.8],
    ["M7", 149.52, 99.2], ["M7", 149.52, 104.6], ["M7", 149.52, 110.0], ["M7", 154.92, 2.0], ["M7", 154.92, 7.4],
    ["M7", 154.92, 12.8], ["M7", 154.92, 18.2], ["M7", 154.92, 23.6], ["M7", 154.92, 29.0], ["M7", 154.92, 34.4],
    ["M7", 154.92, 39.8], ["M7", 154.92, 45.2], ["M7", 154.92, 50.6], ["M7", 154.92, 56.0], ["M7", 154.92, 61.4],
    ["M7", 154.92, 66.8], ["M7", 154.92, 72.2], ["M7", 154.92, 77.6], ["M7", 154.92, 83.0], ["M7", 154.92, 88.4],
    ["M7", 154.92, 93.8], ["M7", 154.92, 99.2], ["M7", 154.92, 104.6], ["M7", 154.92, 110.0], ["M7", 160.32, 2.0],
    ["M7", 160.32, 7.4], ["M7", 160.32, 12.8], ["M7", 160.32, 18.2], ["M7", 160.32, 23.6], ["M7", 160.32, 29.0],
    ["M7", 160.32, 34.4], ["M7", 160.32, 39.8], ["M7", 160.32, 45.2], ["M7", 160.32, 50.6], ["M7", 160.32, 56.0],
    ["M7", 160.32, 61.4], ["M7", 160.32, 66.8], ["M7", 160.32, 72.2], ["M7", 160.32, 77.6], ["M7", 160.32, 83.0],
    ["M7", 160.32, 88.4], ["M7", 160.32, 93.8], ["M7", 160.32, 99.2], ["M7", 160.32, 104.6], ["M7", 160.32, 110.0],
    ["M7", 165.72, 2.0], ["M7", 165.72, 7.4], ["M7", 165.72, 12.8], ["M7", 165.72, 18.2], ["M7", 165.72, 23.6],
    ["M7", 165.72, 29.0], ["M7", 165.72, 34.4], ["M7", 165.72, 39.8], ["M7", 165.72, 45.2], ["M7", 165.72, 50.6],
    ["M7", 165.72, 56.0], ["M7", 165.72, 61.4], ["M7", 165.72, 66.8], ["M7", 165.72, 72.2], ["M7", 165.72, 77.6],
    ["M7", 165.72, 83.0], ["M7", 165.72, 88.4], ["M7", 165.72, 93.8], ["M7", 165.72, 99.2], ["M7", 165.72, 104.6],
    ["M7", 165.72, 110.0], ["M7", 171.12, 2.0], ["M7", 171.12, 7.4], ["M7", 171.12, 12.8], ["M7", 171.12, 18.2],
    ["M7", 171.12, 23.6], ["M7", 171.12, 29.0], ["M7", 171.12, 34.4], ["M7", 171.12, 39.8], ["M7", 171.12, 45.2],
    ["M7", 171.12, 50.6], ["M7", 171.12, 56.0], ["M7", 171.12, 61.4], ["M7", 171.12, 66.8], ["M7", 171.12, 72.2],
    ["M7", 171.12, 77.6], ["M7", 171.12, 83.0], ["M7", 171.12, 88.4], ["M7", 171.12, 93.8], ["M7", 171.12, 99.2],
    ["M7", 171.12, 104.6], ["M7", 171.12, 110.0], ["M7", 176.52, 2.0], ["M7", 176.52, 7.4], ["M7", 176.52, 12.8],
    ["M7", 176.52, 18.2], ["M7", 176.52, 23.6], ["M7", 176.52, 29.0], ["M7", 176.52, 34.4], ["M7", 176.52, 39.8],
    ["M7", 176.52, 45.2], ["M7", 176.52, 50.6], ["M7", 176.52, 56.0], ["M7", 176.52, 61.4], ["M7", 176.52, 66.8],
    ["M7", 176.52, 72.2], ["M7", 176.52, 77.6], ["M7", 176.52, 83.0], ["M7", 176.52, 88.4], ["M7", 176.52, 93.8],
    ["M7", 176.52, 99.2], ["M7", 176.52, 104.6], ["M7", 176.52, 110.0]
]
sources.VSS = [
    ["M7", 3.08, 4.7], ["M7", 3.08, 10.1], ["M7", 3.08, 15.5], ["M7", 3.08, 20.9], ["M7", 3.08, 26.3],
    ["M7", 3.08, 31.7], ["M7", 3.08, 37.1], ["M7", 3.08, 42.5], ["M7", 3.08, 47.9], ["M7", 3.08, 53.3],
    ["M7", 3.08, 58.7], ["M7", 3.08, 64.1], ["M7", 3.08, 69.5], ["M7", 3.08, 74.9], ["M7", 3.08, 80.3],
    ["M7", 3.08, 85.7], ["M7", 3.08, 91.1], ["M7", 3.08, 96.5], ["M7", 3.08, 101.9], ["M7", 3.08, 107.3],
    ["M7", 8.48, 4.7], ["M7", 8.48, 10.1], ["M7", 8.48, 15.5], ["M7", 8.48, 20.9], ["M7", 8.48, 26.3],
    ["M7", 8.48, 31.7], ["M7", 8.48, 37.1], ["M7", 8.48, 42.5], ["M7", 8.48, 47.9], ["M7", 8.48, 53.3],
    ["M7", 8.48, 58.7], ["M7", 8.48, 64.1], ["M7", 8.48, 69.5], ["M7", 8.48, 74.9], ["M7", 8.48, 80.3],
    ["M7", 8.48, 85.7], ["M7", 8.48, 91.1], ["M7", 8.48, 96.5], ["M7", 8.48, 101.9], ["M7", 8.48, 107.3],
    ["M7", 13.88, 4.7], ["M7", 13.88, 10.1], ["M7", 13.88, 15.5], ["M7", 13.88, 20.9], ["M7", 13.88, 26.3],
    ["M7", 13.88, 31.7], ["M7", 13.88, 37.1], ["M7", 13.88, 42.5], ["M7", 13.88, 47.9], ["M7", 13.88, 53.3],
    ["M7", 13.88, 58.7], ["M7", 13.88, 64.1], ["M7", 13.88, 69.5], ["M7", 13.88, 74.9], ["M7", 13.88, 80.3],
    ["M7", 13.88, 85.7], ["M7", 13.88, 91.1], ["M7", 13.88, 96.5], ["M7", 13.88, 101.9], ["M7", 13.88, 107.3],
    ["M7", 19.28, 4.7], ["M7", 19.28, 10.1], ["M7", 19.28, 15.5], ["M7", 19.28, 20.9], ["M7", 19.28, 26.3],
    ["M7", 19.28, 31.7], ["M7", 19.28, 37.1], ["M7", 19.28, 42.5], ["M7", 19.28, 47.9], ["M7", 19.28, 53.3],
    ["M7", 19.28, 58.7], ["M7", 19.28, 64.1], ["M7", 19.28, 69.5], ["M7", 19.28, 74.9], ["M7", 19.28, 80.3],
    ["M7", 19.28, 85.7], ["M7", 19.28, 91.1], ["M7", 19.28, 96.5], ["M7", 19.28, 101.9], ["M7", 19.28, 107.3],
    ["M7", 24.68, 4.7], ["M7", 24.68, 10.1], ["M7", 24.68, 15.5], ["M7", 24.68, 20.9], ["M7", 24.68, 26.3],
    ["M7", 24.68, 31.7], ["M7", 24.68, 37.1], ["M7", 24.68, 42.5], ["M7", 24.68, 47.9], ["M7", 24.68, 53.3],
    ["M7", 24.68, 58.7], ["M7", 24.68, 64.1], ["M7", 24.68, 69.5], ["M7", 24.68, 74.9], ["M7", 24.68, 80.3],
    ["M7", 24.68, 85.7], ["M7", 24.68, 91.1], ["M7", 24.68, 96.5], ["M7", 24.68, 101.9], ["M7", 24.68, 107.3],
    ["M7", 30.08, 4.7], ["M7", 30.08, 10.1], ["M7", 30.08, 15.5], ["M7", 30.08, 20.9], ["M7", 30.08, 26.3],
    ["M7", 30.08, 31.7], ["M7", 30.08, 37.1], ["M7", 30.08, 42.5], ["M7", 30.08, 47.9], ["M7", 30.08, 53.3],
    ["M7", 30.08, 58.7], ["M7", 30.08, 64.1], ["M7", 30.08, 69.5], ["M7", 30.08, 74.9], ["M7", 30.08, 80.3],
    ["M7", 30.08, 85.7], ["M7", 30.08, 91.1], ["M7", 30.08, 96.5], ["M7", 30.08, 101.9], ["M7", 30.08, 107.3],
    ["M7", 35.48, 4.7], ["M7", 35.48, 10.1], ["M7", 35.48, 15.5], ["M7", 35.48, 20.9], ["M7", 35.48, 26.3],
    ["M7", 35.48, 31.7], ["M7", 35.48, 37.1], ["M7", 35.48, 42.5], ["M7", 35.48, 47.9], ["M7", 35.48, 53.3],
    ["M7", 35.48, 58.7], ["M7", 35.48, 64.1], ["M7", 35.48, 69.5], ["M7", 35.48, 74.9], ["M7", 35.48, 80.3],
    ["M7", 35.48, 85.7], ["M7", 35.48, 91.1], ["M7", 35.48, 96.5], ["M7", 35.48, 101.9], ["M7", 35.48, 107.3],
    ["M7", 40.88, 4.7], ["M7", 40.88, 10.1], ["M7", 40.88, 15.5], ["M7", 40.88, 20.9], ["M7", 40.88, 26.3],
    ["M7", 40.88, 31.7], ["M7", 40.88, 37.1], ["M7", 40.88, 42.5], ["M7", 40.88, 47.9], ["M7", 40.88, 53.3],
    ["M7", 40.88, 58.7], ["M7", 40.88, 64.1], ["M7", 40.88, 69.5], ["M7", 40.88, 74.9], ["M7", 40.88, 80.3],
    ["M7", 40.88, 85.7], ["M7", 40.88, 91.1], ["M7", 40.88, 96.5], ["M7", 40.88, 101.9], ["M7", 40.88, 107.3],
    ["M7", 46.28, 4.7], ["M7", 46.28, 10.1], ["M7", 46.28, 15.5], ["M7", 46.28, 20.9], ["M7", 46.28, 26.3],
    ["M7", 46.28, 31.7], ["M7", 46.28, 37.1], ["M7", 46.28, 42.5], ["M7", 46.28, 47.9], ["M7", 46.28, 53.3],
    ["M7", 46.28, 58.7], ["M7", 46.28, 64.1], ["M7", 46.28, 69.5], ["M7", 46.28, 74.9], ["M7", 46.28, 80.3],
    ["M7", 46.28, 85.7], ["M7", 46.28, 91.1], ["M7", 46.28, 96.5], ["M7", 46.28, 101.9], ["M7", 46.28, 107.3],
    ["M7", 51.68, 4.7], ["M7", 51.68, 10.1], ["M7", 51.68, 15.5], ["M7", 51.68, 20.9], ["M7", 51.68, 26.3],
    ["M7", 51.68, 31.7], ["M7", 51.68, 37.1], ["M7", 51.68, 42.5], ["M7", 51.68, 47.9], ["M7", 51.68, 53.3],
    ["M7", 51.68, 58.7], ["M7", 51.68, 64.1], ["M7", 51.68, 69.5], ["M7", 51.68, 74.9], ["M7", 51.68, 80.3],
    ["M7", 51.68, 85.7], ["M7", 51.68, 91.1], ["M7", 51.68, 96.5], ["M7", 51.68, 101.9], ["M7", 51.68, 107.3],
    ["M7", 57.08, 4.7], ["M7", 57.08, 10.1], ["M7", 57.08, 15.5], ["M7", 57.08, 20.9], ["M7", 57.08, 26.3],
    ["M7", 57.08, 31.7], ["M7", 57.08, 37.1], ["M7", 57.08, 42.5], ["M7", 57.08, 47.9], ["M7", 57.08, 53.3],
    ["M7", 57.08, 58.7], ["M7", 57.08, 64.1], ["M7", 57.08, 69.5], ["M7", 57.08, 74.9], ["M7", 57.08, 80.3],
    ["M7", 57.08, 85.7], ["M7", 57.08, 91.1], ["M7", 57.08, 96.5], ["M7", 57.08, 101.9], ["M7", 57.08, 107.3],
    ["M7", 62.48, 4.7], ["M7", 62.48, 10.1], ["M7", 62.48, 15.5], ["M7", 62.48, 20.9], ["M7", 62.48, 26.3],
    ["M7", 62.48, 31.7], ["M7", 62.48, 37.1], ["M7", 62.48, 42.5], ["M7", 62.48, 47.9], ["M7", 62.48, 53.3],
    ["M7", 62.48, 58.7], ["M7", 62.48, 64.1], ["M7", 62.48, 69.5], ["M7", 62.48, 74.9], ["M7", 62.48, 80.3],
    ["M7", 62.48, 85.7], ["M7", 62.48, 91.1], ["M7", 62.48, 96.5], ["M7", 62.48, 101.9], ["M7", 62.48, 107.3],
    ["M7", 67.88, 4.7], ["M7", 67.88, 10.1], ["M7", 67.88, 15.5], ["M7", 67.88, 20.9], ["M7", 67.88, 26.3],
    ["M7", 67.88, 31.7], ["M7", 67.88, 37.1], ["M7", 67.88, 42.5], ["M7", 67.88, 47.9], ["M7", 67.88, 53.3],
    ["M7", 67.88, 58.7], ["M7", 67.88, 64.1], ["M7", 67.88, 69.5], ["M7", 67.88, 74.9], ["M7", 67.88, 80.3],
    ["M7", 67.88, 85.7], ["M7", 67.88, 91.1], ["M7", 67.88, 96.5], ["M7", 67.88, 101.9], ["M7", 67.88, 107.3],
    ["M7", 73.28, 4.7], ["M7", 73.28, 10.1], ["M7", 73.28, 15.5], ["M7", 73.28, 20.9], ["M7", 73.28, 26.3],
    ["M7", 73.28, 31.7], ["M7", 73.28, 37.1], ["M7", 73.28, 42.5], ["M7", 73.28, 47.9], ["M7", 73.28, 53.3],
    ["M7", 73.28, 58.7], ["M7", 73.28, 64.1], ["M7", 73.28, 69.5], ["M7", 73.28, 74.9], ["M7", 73.28, 80.3],
    ["M7", 73.28, 85.7], ["M7", 73.28, 91.1], ["M7", 73.28, 96.5], ["M7", 73.28, 101.9], ["M7", 73.28, 107.3],
    ["M7", 78.68, 4.7], ["M7", 78.68, 10.1], ["M7", 78.68, 15.5], ["M7", 78.68, 20.9], ["M7", 78.68, 26.3],
    ["M7", 78.68, 31.7], ["M7", 78.68, 37.1], ["M7", 78.68, 42.5], ["M7", 78.68, 47.9], ["M7", 78.68, 53.3],
    ["M7", 78.68, 58.7], ["M7", 78.68, 64.1], ["M7", 78.68, 69.5], ["M7", 78.68, 74.9], ["M7", 78.68, 80.3],
    ["M7", 78.68, 85.7], ["M7", 78.68, 91.1], ["M7", 78.68, 96.5], ["M7", 78.68, 101.9], ["M7", 78.68, 107.3],
    ["M7", 84.08, 4.7], ["M7", 84.08, 10.1], ["M7", 84.08, 15.5], ["M7", 84.08, 20.9], ["M7", 84.08, 26.3],
    ["M7", 84.08, 31.7], ["M7", 84.08, 37.1], ["M7", 84.08, 42.5], ["M7", 84.08, 47.9], ["M7", 84.08, 53.3],
    ["M7", 84.08, 58.7], ["M7", 84.08, 64.1], ["M7", 84.08, 69.5], ["M7", 84.08, 74.9], ["M7", 84.08, 80.3],
    ["M7", 84.08, 85.7], ["M7", 84.08, 91.1], ["M7", 84.08, 96.5], ["M7", 84.08, 101.9], ["M7", 84.08, 107.3],
    ["M7", 89.48, 4.7], ["M7", 89.48, 10.1], ["M7", 89.48, 15.5], ["M7", 89.48, 20.9], ["M7", 89.48, 26.3],
    ["M7", 89.48, 31.7], ["M7", 89.48, 37.1], ["M7", 89.48, 42.5], ["M7", 89.48, 47.9], ["M7", 89.48, 53.3],
    ["M7", 89.48, 58.7], ["M7", 89.48, 64.1], ["M7", 89.48, 69.5], ["M7", 89.48, 74.9], ["M7", 89.48, 80.3],
    ["M7", 89.48, 85.7], ["M7", 89.48, 91.1], ["M7", 89.48, 96.5], ["M7", 89.48, 101.9], ["M7", 89.48, 107.3],
    ["M7", 94.88, 4.7], ["M7", 94.88, 10.1], ["M7", 94.88, 15.5], ["M7", 94.88, 20.9], ["M7", 94.88, 26.3],
    ["M7", 94.88, 31.7], ["M7", 94.88, 37.1], ["M7", 94.88, 42.5], ["M7", 94.88, 47.9], ["M7", 94.88, 53.3],
    ["M7", 94.88, 58.7], ["M7", 94.88, 64.1], ["M7", 94.88, 69.5], ["M7", 94.88, 74.9], ["M7", 94.88, 80.3],
    ["M7", 94.88, 85.7], ["M7", 94.88, 91.1], ["M7", 94.88, 96.5], ["M7", 94.88, 101.9], ["M7", 94.88, 107.3],
    ["M7", 100.28, 4.7], ["M7", 100.28, 10.1], ["M7", 100.28, 15.5], ["M7", 100.28, 20.9], ["M7", 100.28, 26.3],
    ["M7", 100.28, 31.7], ["M7", 100.28, 37.1], ["M7", 100.28, 42.5], ["M7", 100.28, 47.9], ["M7", 100.28, 53.3],
    ["M7", 100.28, 58.7], ["M7", 100.28, 64.1], ["M7", 100.28, 69.5], ["M7", 100.28, 74.9], ["M7", 100.28, 80.3],
    ["M7", 100.28, 85.7], ["M7", 100.28, 91.1], ["M7", 100.28, 96.5], ["M7", 100.28, 101.9], ["M7", 100.28, 107.3],
    ["M7", 105.68, 4.7], ["M7", 105.68, 10.1], ["M7", 105.68, 15.5], ["M7", 105.68, 20.9], ["M7", 105.68, 26.3],
    ["M7", 105.68, 31.7], ["M7", 105.68, 37.1], ["M7", 105.68, 42.5], ["M7", 105.68, 47.9], ["M7", 105.68, 53.3],
    ["M7", 105.68, 58.7], ["M7", 105.68, 64.1], ["M7", 105.68, 69.5], ["M7", 105.68, 74.9], ["M7", 105.68, 80.3],
    ["M7", 105.68, 85.7], ["M7", 105.68, 91.1], ["M7", 105.68, 96.5], ["M7", 105.68, 101.9], ["M7", 105.68, 107.3],
    ["M7", 111.08, 4.7], ["M7", 111.08, 10.1], ["M7", 111.08, 15.5], ["M7", 111.08, 20.9], ["M7", 111.08, 26.3],
    ["M7", 111.08, 31.7], ["M7", 111.08, 37.1], ["M7", 111.08, 42.5], ["M7", 111.08, 47.9], ["M7", 111.08, 53.3],
    ["M7", 111.08, 58.7], ["M7", 111.08, 64.1], ["M7", 111.08, 69.5], ["M7", 111.08, 74.9], ["M7", 111.08, 80.3],
    ["M7", 111.08, 85.7], ["M7", 111.08, 91.1], ["M7", 111.08, 96.5], ["M7", 111.08, 101.9], ["M7", 111.08, 107.3],
    ["M7", 116.48, 4.7], ["M7", 116.48, 10.1], ["M7", 116.48, 15.5], ["M7", 116.48, 20.9], ["M7", 116.48, 26.3],
    ["M7", 116.48, 31.7], ["M7", 116.48, 37.1], ["M7", 116.48, 42.5], ["M7", 116.48, 47.9], ["M7", 116.48, 53.3],
    ["M7", 116.48, 58.7], ["M7", 116.48, 64.1], ["M7", 116.48, 69.5], ["M7", 116.48, 74.9], ["M7", 116.48, 80.3],
    ["M7", 116.48, 85.7], ["M7", 116.48, 91.1], ["M7", 116.48, 96.5], ["M7", 116.48, 101.9], ["M7", 116.48, 107.3],
    ["M7", 121.88, 4.7], ["M7", 121.88, 10.1], ["M7", 121.88, 15.5], ["M7", 121.88, 20.9], ["M7", 121.88, 26.3],
    ["M7", 121.88, 31.7], ["M7", 121.88, 37.1], ["M7", 121.88, 42.5], ["M7", 121.88, 47.9], ["M7", 121.88, 53.3],
    ["M7", 121.88, 58.7], ["M7", 121.88, 64.1], ["M7", 121.88, 69.5], ["M7", 121.88, 74.9], ["M7", 121.88, 80.3],
    ["M7", 121.88, 85.7], ["M7", 121.88, 91.1], ["M7", 121.88, 96.5], ["M7", 121.88, 101.9], ["M7", 121.88, 107.3],
    ["M7", 127.28, 4.7], ["M7", 127.28, 10.1], ["M7", 127.28, 15.5], ["M7", 127.28, 20.9], ["M7", 127.28, 26.3],
    ["M7", 127.28, 31.7], ["M7", 127.28, 37.1], ["M7", 127.28, 42.5], ["M7", 127.28, 47.9], ["M7", 127.28, 53.3],
    ["M7", 127.28, 58.7], ["M7", 127.28, 64.1], ["M7", 127.28, 69.5], ["M7", 127.28, 74.9], ["M7", 127.28, 80.3],
    ["M7", 127.28, 85.7], ["M7", 127.28, 91.1], ["M7", 127.28, 96.5], ["M7", 127.28, 101.9], ["M7", 127.28, 107.3],
    ["M7", 132.68, 4.7], ["M7", 132.68, 10.1], ["M7", 132.68, 15.5], ["M7", 132.68, 20.9], ["M7", 132.68, 26.3],
    ["M7", 132.68, 31.7], ["M7", 132.68, 37.1], ["M7", 132.68, 42.5], ["M7", 132.68, 47.9], ["M7", 132.68, 53.3],
    ["M7", 132.68, 58.7], ["M7", 132.68, 64.1], ["M7", 132.68, 69.5], ["M7", 132.68, 74.9], ["M7", 132.68, 80.3],
    ["M7", 132.68, 85.7], ["M7", 132.68, 91.1], ["M7", 132.68, 96.5], ["M7", 132.68, 101.9], ["M7", 132.68, 107.3],
    ["M7", 138.08, 4.7], ["M7", 138.08, 10.1], ["M7", 138.08, 15.5], ["M7", 138.08, 20.9], ["M7", 138.08, 26.3],
    ["M7", 138.08, 31.7], ["M7", 138.08, 37.1], ["M7", 138.08, 42.5], ["M7", 138.08, 47.9], ["M7", 138.08, 53.3],
    ["M7", 138.08, 58.7], ["M7", 138.08, 64.1], ["M7", 138.08, 69.5], ["M7", 138.08, 74.9], ["M7", 138.08, 80.3],
    ["M7", 138.08, 85.7], ["M7", 138.08, 91.1], ["M7", 138.08, 96.5], ["M7", 138.08, 101.9], ["M7", 138.08, 107.3],
    ["M7", 143.48, 4.7], ["M7", 143.48, 10.1], ["M7", 143.48, 15.5], ["M7", 143.48, 20.9], ["M7", 143.48, 26.3],
    ["M7", 143.48, 31.7], ["M7", 143.48, 37.1], ["M7", 143.48, 42.5], ["M7", 143.48, 47.9], ["M7", 143.48, 53.3],
    ["M7", 143.48, 58.7], ["M7", 143.48, 64.1], ["M7", 143.48, 69.5], ["M7", 143.48, 74.9], ["M7", 143.48, 80.3],
    ["M7", 143.48, 85.7], ["M7", 143.48, 91.1], ["M7", 143.48, 96.5], ["M7", 143.48, 101.9], ["M7", 143.48, 107.3],
    ["M7", 148.88, 4.7], ["M7", 148.88, 10.1], ["M7", 148.88, 15.5], ["M7", 148.88, 20.9], ["M7", 148.88, 26.3],
    ["M7", 148.88, 31.7], ["M7", 148.88, 37.1], ["M7", 148.88, 42.5], ["M7", 148.88, 47.9], ["M7", 148.88, 53.3],
    ["M7", 148.88, 58.7], ["M7", 148.88, 64.1], ["M7", 148.88, 69.5], ["M7", 148.88, 74.9], ["M7", 148.88, 80.3],
    ["M7", 148.88, 85.7], ["M7", 148.88, 91.1], ["M7", 148.88, 96.5], ["M7", 148.88, 101.9], ["M7", 148.88, 107.3],
    ["M7", 154.28, 4.7], ["M7", 154.28, 10.1], ["M7", 154.28, 15.5], ["M7", 154.28, 20.9], ["M7", 154.28, 26.3],
    ["M7", 154.28, 31.7], ["M7", 154.28, 37.1], ["M7", 154.28, 42.5], ["M7", 154.28, 47.9], ["M7", 154.28, 53.3],
    ["M7", 154.28, 58.7], ["M7", 154.28, 64.1], ["M7", 154.28, 69.5], ["M7", 154.28, 74.9], ["M7", 154.28, 80.3],
    ["M7", 154.28, 85.7], ["M7", 154.28, 91.1], ["M7", 154.28, 96.5], ["M7", 154.28, 101.9], ["M7", 154.28, 107.3],
    ["M7", 159.68, 4.7], ["M7", 159.68, 10.1], ["M7", 159.68, 15.5], ["M7", 159.68, 20.9], ["M7", 159.68, 26.3],
    ["M7", 159.68, 31.7], ["M7", 159.68, 37.1], ["M7", 159.68, 42.5], ["M7", 159.68, 47.9], ["M7", 159.68, 53.3],
    ["M7", 159.68, 58.7], ["M7", 159.68, 64.1], ["M7", 159.68, 69.5], ["M7", 159.68, 74.9], ["M7", 159.68, 80.3],
    ["M7", 159.68, 85.7], ["M7", 159.68, 91.1], ["M7", 159.68, 96.5], ["M7", 159.68, 101.9], ["M7", 159.68, 107.3],
    ["M7", 165.08, 4.7], ["M7", 165.08, 10.1], ["M7", 165.08, 15.5], ["M7", 165.08, 20.9], ["M7", 165.08, 26.3],
    ["M7", 165.08, 31.7], ["M7", 165.08, 37.1], ["M7", 165.08, 42.5], ["M7", 165.08, 47.9], ["M7", 165.08, 53.3],
    ["M7", 165.08, 58.7], ["M7", 165.08, 64.1], ["M7", 165.08, 69.5], ["M7", 165.08, 74.9], ["M7", 165.08, 80.3],
    ["M7", 165.08, 85.7], ["M7", 165.08, 91.1], ["M7", 165.08, 96.5], ["M7", 165.08, 101.9], ["M7", 165.08, 107.3],
    ["M7", 170.48, 4.7], ["M7", 170.48, 10.1], ["M7", 170.48, 15.5], ["M7", 170.48, 20.9], ["M7", 170.48, 26.3],
    ["M7", 170.48, 31.7], ["M7", 170.48, 37.1], ["M7", 170.48, 42.5], ["M7", 170.48, 47.9], ["M7", 170.48, 53.3],
    ["M7", 170.48, 58.7], ["M7", 170.48, 64.1], ["M7", 170.48, 69.5], ["M7", 170.48, 74.9], ["M7", 170.48, 80.3],
    ["M7", 170.48, 85.7], ["M7", 170.48, 91.1], ["M7", 170.48, 96.5], ["M7", 170.48, 101.9], ["M7", 170.48, 107.3],
    ["M7", 175.88, 4.7], ["M7", 175.88, 10.1], ["M7", 175.88, 15.5], ["M7", 175.88, 20.9], ["M7", 175.88, 26.3],
    ["M7", 175.88, 31.7], ["M7", 175.88, 37.1], ["M7", 175.88, 42.5], ["M7", 175.88, 47.9], ["M7", 175.88, 53.3],
    ["M7", 175.88, 58.7], ["M7", 175.88, 64.1], ["M7", 175.88, 69.5], ["M7", 175.88, 74.9], ["M7", 175.88, 80.3],
    ["M7", 175.88, 85.7], ["M7", 175.88, 91.1], ["M7", 175.88, 96.5], ["M7", 175.88, 101.9], ["M7", 175.88, 107.3]
]
# End of generated feed points
