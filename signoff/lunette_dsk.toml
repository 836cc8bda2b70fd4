# =============================================================================
# lunette_dsk.toml : sign-off configuration of the block
# =============================================================================

include = "signoff/lunette_dsk.limits.toml"
design  = "design.json"

# The block holds 1.0% of the specification's 2.5% per rail, the top the rest
[[goal]]
figure = "ir_drop_pct"
max    = 1.0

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
from   = ["u_fifo*write_gray_q*", "u_fifo*read_gray_q*"]
reason = "Gray pointers of the lane FIFOs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo_clear.line_request_q*", "u_fifo_clear.host_request_q*", "u_fifo_clear.host_acknowledge_q*"]
reason = "request and acknowledge levels of the FIFO clear handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.line_config_request*", "u_ring.host_config_request*", "u_ring.snapshot_request*",
          "u_ring_line_port.config_acknowledge*", "u_ring_line_port.snapshot_acknowledge*", "u_ring_line_port.reload_request*",
          "u_ring_host_port.config_acknowledge*", "u_ring_host_port.snapshot_acknowledge*", "u_ring_host_port.reload_request*"]
reason = "four-phase request and acknowledge levels between the ring node and its line and host ports"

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
# Power
# -----------------------------------------------------------------------------

# The 478.7 Gb/s run gives the activity. Feed points under the top's M8
# straps go into power.sources once the grid is built.
[power]
workload = "test=line_rate"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"
