# =============================================================================
# lunette_dsk_capture.sdc : at-speed capture mode constraints
# =============================================================================

source [file join [file dirname [info script]] lunette_dsk_common.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# At-speed capture: the controllers pass PLL pulses and the ring mux passes scan_clk
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The chains shift only in scan shift, so their inputs are held low here
set_case_analysis 0 [get_ports scan_in*]

# -----------------------------------------------------------------------------
# Line interface
# -----------------------------------------------------------------------------

set line_arrival [at_mean_arrival line_clk]
set_input_delay  {*}$line_arrival -max 400.0  [get_ports {line_data* line_valid* line_rst_n}]
set_input_delay  {*}$line_arrival -min 0.0    [get_ports {line_data* line_valid* line_rst_n}]

# -----------------------------------------------------------------------------
# Host interface
# -----------------------------------------------------------------------------

set host_arrival [at_mean_arrival host_clk]
set_input_delay  {*}$host_arrival -max 400.0  [get_ports host_rst_n]
set_input_delay  {*}$host_arrival -min 0.0    [get_ports host_rst_n]
set_output_delay {*}$host_arrival -max 400.0  [get_ports {host_data* host_valid host_lock*}]
set_output_delay {*}$host_arrival -min 0.0    [get_ports {host_data* host_valid host_lock*}]

# -----------------------------------------------------------------------------
# Ring interface
# -----------------------------------------------------------------------------

# The ring node runs on scan_clk in capture, so its ports are timed against it
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_arrival -max 2000.0 [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
set_input_delay  {*}$scan_arrival -min 0.0    [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
set_output_delay {*}$scan_arrival -max 2000.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$scan_arrival -min 0.0    [get_ports {ring_out_valid ring_out_data*}]

# -----------------------------------------------------------------------------
# Scan interface
# -----------------------------------------------------------------------------

set_output_delay {*}$scan_arrival -max 4000.0 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0.0    [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Pattern generation masks every capture between clocks, because the two
# controllers' pulses have no defined phase to each other or to scan_clk. The
# paths keep the functional bounds, so that none is left unbounded.
source [file join [file dirname [info script]] lunette_dsk_crossings.sdc]

# Capture triggers, ring requests and held configuration from the ring node,
# which runs on scan_clk here, into the fast domains
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {line_clk host_clk}]
set_false_path -hold                                 -from [get_clocks scan_clk] -to [get_clocks {line_clk host_clk}]

# Acknowledges, status and held snapshot copies into the ring node on scan_clk
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks {line_clk host_clk}] -to [get_clocks scan_clk]
set_false_path -hold                                 -from [get_clocks {line_clk host_clk}] -to [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The catch flops of both halves of the FIFO clear take line_rst_n AND
# host_rst_n on their reset pins. Each port therefore also counts from the
# other fast clock, so that recovery and removal at every reset pin are timed
# against its own clock from both ports. Without it the crossing bounds would
# cover the far side's paths and time no removal there.
#
# The delay from the other clock is 0 ps. A pattern changes a reset only before
# the trigger edge, more than three PLL periods ahead of the first capture
# pulse, and holds it through both pulses, so a change one period ahead of a
# pulse is still pessimistic. The 400 ps budget failed the crossing bound from
# the other clock at that clock's synchronous resets, because the bound also
# counts the latency at the reference pin.
set_input_delay  {*}$host_arrival -max 0.0 -add_delay [get_ports line_rst_n]
set_input_delay  {*}$host_arrival -min 0.0 -add_delay [get_ports line_rst_n]
set_input_delay  {*}$line_arrival -max 0.0 -add_delay [get_ports host_rst_n]
set_input_delay  {*}$line_arrival -min 0.0 -add_delay [get_ports host_rst_n]
