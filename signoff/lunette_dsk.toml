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

# The 478.7 Gb/s run gives the activity. The supply enters at points every
# 20 um along each M7 strap pin, under the top's M8 straps at the pitch of the
# integration notes, one row per strap.
[power]
workload = "test=line_rate"
from_ns  = "steady_from_ns"
to_ns    = "steady_to_ns"
sources.VDD = [
    ["M7", 3.72, 11.0], ["M7", 3.72, 31.0], ["M7", 3.72, 51.0], ["M7", 3.72, 71.0], ["M7", 3.72, 91.0],
    ["M7", 14.52, 11.0], ["M7", 14.52, 31.0], ["M7", 14.52, 51.0], ["M7", 14.52, 71.0], ["M7", 14.52, 91.0],
    ["M7", 25.32, 11.0], ["M7", 25.32, 31.0], ["M7", 25.32, 51.0], ["M7", 25.32, 71.0], ["M7", 25.32, 91.0],
    ["M7", 36.12, 11.0], ["M7", 36.12, 31.0], ["M7", 36.12, 51.0], ["M7", 36.12, 71.0], ["M7", 36.12, 91.0],
    ["M7", 46.92, 11.0], ["M7", 46.92, 31.0], ["M7", 46.92, 51.0], ["M7", 46.92, 71.0], ["M7", 46.92, 91.0],
    ["M7", 57.72, 11.0], ["M7", 57.72, 31.0], ["M7", 57.72, 51.0], ["M7", 57.72, 71.0], ["M7", 57.72, 91.0],
    ["M7", 68.52, 11.0], ["M7", 68.52, 31.0], ["M7", 68.52, 51.0], ["M7", 68.52, 71.0], ["M7", 68.52, 91.0],
    ["M7", 79.32, 11.0], ["M7", 79.32, 31.0], ["M7", 79.32, 51.0], ["M7", 79.32, 71.0], ["M7", 79.32, 91.0],
    ["M7", 90.12, 11.0], ["M7", 90.12, 31.0], ["M7", 90.12, 51.0], ["M7", 90.12, 71.0], ["M7", 90.12, 91.0],
    ["M7", 100.92, 11.0], ["M7", 100.92, 31.0], ["M7", 100.92, 51.0], ["M7", 100.92, 71.0], ["M7", 100.92, 91.0],
    ["M7", 111.72, 11.0], ["M7", 111.72, 31.0], ["M7", 111.72, 51.0], ["M7", 111.72, 71.0], ["M7", 111.72, 91.0],
    ["M7", 122.52, 11.0], ["M7", 122.52, 31.0], ["M7", 122.52, 51.0], ["M7", 122.52, 71.0], ["M7", 122.52, 91.0],
    ["M7", 133.32, 11.0], ["M7", 133.32, 31.0], ["M7", 133.32, 51.0], ["M7", 133.32, 71.0], ["M7", 133.32, 91.0],
    ["M7", 144.12, 11.0], ["M7", 144.12, 31.0], ["M7", 144.12, 51.0], ["M7", 144.12, 71.0], ["M7", 144.12, 91.0],
    ["M7", 154.92, 11.0], ["M7", 154.92, 31.0], ["M7", 154.92, 51.0], ["M7", 154.92, 71.0], ["M7", 154.92, 91.0],
    ["M7", 165.72, 11.0], ["M7", 165.72, 31.0], ["M7", 165.72, 51.0], ["M7", 165.72, 71.0], ["M7", 165.72, 91.0],
    ["M7", 176.52, 11.0], ["M7", 176.52, 31.0], ["M7", 176.52, 51.0], ["M7", 176.52, 71.0], ["M7", 176.52, 91.0]
]
sources.VSS = [
    ["M7", 3.08, 11.0], ["M7", 3.08, 31.0], ["M7", 3.08, 51.0], ["M7", 3.08, 71.0], ["M7", 3.08, 91.0],
    ["M7", 13.88, 11.0], ["M7", 13.88, 31.0], ["M7", 13.88, 51.0], ["M7", 13.88, 71.0], ["M7", 13.88, 91.0],
    ["M7", 24.68, 11.0], ["M7", 24.68, 31.0], ["M7", 24.68, 51.0], ["M7", 24.68, 71.0], ["M7", 24.68, 91.0],
    ["M7", 35.48, 11.0], ["M7", 35.48, 31.0], ["M7", 35.48, 51.0], ["M7", 35.48, 71.0], ["M7", 35.48, 91.0],
    ["M7", 46.28, 11.0], ["M7", 46.28, 31.0], ["M7", 46.28, 51.0], ["M7", 46.28, 71.0], ["M7", 46.28, 91.0],
    ["M7", 57.08, 11.0], ["M7", 57.08, 31.0], ["M7", 57.08, 51.0], ["M7", 57.08, 71.0], ["M7", 57.08, 91.0],
    ["M7", 67.88, 11.0], ["M7", 67.88, 31.0], ["M7", 67.88, 51.0], ["M7", 67.88, 71.0], ["M7", 67.88, 91.0],
    ["M7", 78.68, 11.0], ["M7", 78.68, 31.0], ["M7", 78.68, 51.0], ["M7", 78.68, 71.0], ["M7", 78.68, 91.0],
    ["M7", 89.48, 11.0], ["M7", 89.48, 31.0], ["M7", 89.48, 51.0], ["M7", 89.48, 71.0], ["M7", 89.48, 91.0],
    ["M7", 100.28, 11.0], ["M7", 100.28, 31.0], ["M7", 100.28, 51.0], ["M7", 100.28, 71.0], ["M7", 100.28, 91.0],
    ["M7", 111.08, 11.0], ["M7", 111.08, 31.0], ["M7", 111.08, 51.0], ["M7", 111.08, 71.0], ["M7", 111.08, 91.0],
    ["M7", 121.88, 11.0], ["M7", 121.88, 31.0], ["M7", 121.88, 51.0], ["M7", 121.88, 71.0], ["M7", 121.88, 91.0],
    ["M7", 132.68, 11.0], ["M7", 132.68, 31.0], ["M7", 132.68, 51.0], ["M7", 132.68, 71.0], ["M7", 132.68, 91.0],
    ["M7", 143.48, 11.0], ["M7", 143.48, 31.0], ["M7", 143.48, 51.0], ["M7", 143.48, 71.0], ["M7", 143.48, 91.0],
    ["M7", 154.28, 11.0], ["M7", 154.28, 31.0], ["M7", 154.28, 51.0], ["M7", 154.28, 71.0], ["M7", 154.28, 91.0],
    ["M7", 165.08, 11.0], ["M7", 165.08, 31.0], ["M7", 165.08, 51.0], ["M7", 165.08, 71.0], ["M7", 165.08, 91.0],
    ["M7", 175.88, 11.0], ["M7", 175.88, 31.0], ["M7", 175.88, 51.0], ["M7", 175.88, 71.0], ["M7", 175.88, 91.0]
]
