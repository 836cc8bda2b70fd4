# =============================================================================
# lunette_dsk_shift.sdc : scan shift mode constraints
# =============================================================================

source [file join [file dirname [info script]] lunette_dsk_common.sdc]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift: both controllers and the ring mux pass scan_clk to every register
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Line interface
# -----------------------------------------------------------------------------

# Every register runs on scan_clk, so the functional ports keep their budgets against it
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_arrival -max 400.0  [get_ports {line_data* line_valid* line_rst_n}]
set_input_delay  {*}$scan_arrival -min 0.0    [get_ports {line_data* line_valid* line_rst_n}]

# -----------------------------------------------------------------------------
# Host interface
# -----------------------------------------------------------------------------

set_input_delay  {*}$scan_arrival -max 400.0  [get_ports host_rst_n]
set_input_delay  {*}$scan_arrival -min 0.0    [get_ports host_rst_n]
set_output_delay {*}$scan_arrival -max 400.0  [get_ports {host_data* host_valid host_lock*}]
set_output_delay {*}$scan_arrival -min 0.0    [get_ports {host_data* host_valid host_lock*}]

# -----------------------------------------------------------------------------
# Ring interface
# -----------------------------------------------------------------------------

set_input_delay  {*}$scan_arrival -max 2000.0 [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
set_input_delay  {*}$scan_arrival -min 0.0    [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
set_output_delay {*}$scan_arrival -max 2000.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$scan_arrival -min 0.0    [get_ports {ring_out_valid ring_out_data*}]

# -----------------------------------------------------------------------------
# Scan interface
# -----------------------------------------------------------------------------

set_input_delay  {*}$scan_arrival -max 4000.0 [get_ports scan_in*]
set_input_delay  {*}$scan_arrival -min 0.0    [get_ports scan_in*]
set_output_delay {*}$scan_arrival -max 4000.0 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0.0    [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lunette_dsk_crossings.sdc]

# The capture trigger of each controller leaves a scan_clk register for a
# synchronizer on the raw PLL clock, which keeps running in shift.
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {line_clk host_clk}]
set_false_path -hold                                 -from [get_clocks scan_clk] -to [get_clocks {line_clk host_clk}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# The catch flops of the FIFO clear take line_rst_n and host_rst_n on their
# reset pins. The tester holds both resets high through every shift
# ("Lunette-DSK interface", section 9), so they are held at 1 here and no
# reset arc is timed against scan_clk.
set_case_analysis 1 [get_ports {line_rst_n host_rst_n}]
