# =============================================================================
# lunette_dsk_flow.sdc : synthesis and layout constraints of all modes
# =============================================================================

source [file join [file dirname [info script]] lunette_dsk_common.sdc]

# test_mode and scan_en are left free, so every register sees its functional
# clock and scan_clk through the test muxes, and func and shift close together.

# -----------------------------------------------------------------------------
# Line interface
# -----------------------------------------------------------------------------

set line_arrival [at_mean_arrival line_clk]
set scan_arrival [at_mean_arrival scan_clk]
set_input_delay  {*}$line_arrival -max 400.0             [get_ports {line_data* line_valid* line_rst_n}]
set_input_delay  {*}$line_arrival -min 0.0               [get_ports {line_data* line_valid* line_rst_n}]
set_input_delay  {*}$scan_arrival -max 400.0  -add_delay [get_ports {line_data* line_valid* line_rst_n}]
set_input_delay  {*}$scan_arrival -min 0.0    -add_delay [get_ports {line_data* line_valid* line_rst_n}]

# -----------------------------------------------------------------------------
# Host interface
# -----------------------------------------------------------------------------

set host_arrival [at_mean_arrival host_clk]
set_input_delay  {*}$host_arrival -max 400.0             [get_ports host_rst_n]
set_input_delay  {*}$host_arrival -min 0.0               [get_ports host_rst_n]
set_input_delay  {*}$scan_arrival -max 400.0  -add_delay [get_ports host_rst_n]
set_input_delay  {*}$scan_arrival -min 0.0    -add_delay [get_ports host_rst_n]
set_output_delay {*}$host_arrival -max 400.0             [get_ports {host_data* host_valid host_lock*}]
set_output_delay {*}$host_arrival -min 0.0               [get_ports {host_data* host_valid host_lock*}]
set_output_delay {*}$scan_arrival -max 400.0  -add_delay [get_ports {host_data* host_valid host_lock*}]
set_output_delay {*}$scan_arrival -min 0.0    -add_delay [get_ports {host_data* host_valid host_lock*}]

# -----------------------------------------------------------------------------
# Ring interface
# -----------------------------------------------------------------------------

set ring_arrival [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_arrival -max 2000.0            [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
set_input_delay  {*}$ring_arrival -min 0.0               [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
set_input_delay  {*}$scan_arrival -max 2000.0 -add_delay [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
set_input_delay  {*}$scan_arrival -min 0.0    -add_delay [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
set_output_delay {*}$ring_arrival -max 2000.0            [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_arrival -min 0.0               [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$scan_arrival -max 2000.0 -add_delay [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$scan_arrival -min 0.0    -add_delay [get_ports {ring_out_valid ring_out_data*}]

# -----------------------------------------------------------------------------
# Scan and test interface
# -----------------------------------------------------------------------------

set_input_delay  {*}$scan_arrival -max 4000.0            [get_ports scan_in*]
set_input_delay  {*}$scan_arrival -min 0.0               [get_ports scan_in*]
set_output_delay {*}$scan_arrival -max 4000.0            [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0.0               [get_ports scan_out*]

# test_mode and scan_en are static while any clock is timed, and the modes of
# sign-off hold them by case analysis. Their trees to the registers are
# bounded here so that the flow buffers them, and they get no hold check. The
# clock pins that they reach through the test muxes are left to the tree.
set_max_delay  888.9 -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [all_clocks]

# Both also count from scan_clk, so that no scan enable pin is left
# unconstrained and the flow builds the scan_en tree
set_input_delay  {*}$scan_arrival -max 0.0               [get_ports {test_mode scan_en}]
set_input_delay  {*}$scan_arrival -min 0.0               [get_ports {test_mode scan_en}]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lunette_dsk_crossings.sdc]

# The test muxes give most registers both scan_clk and a functional clock,
# which never pass together, so most paths between the two are one register
# pair timed twice. They are bounded by the scan_clk period, without hold. The
# real crossings among them are the capture triggers inside each controller and,
# in capture, the ring node's paths, which are the ring_clk crossings above.
# Sign-off bounds all of them to one line_clk period in every mode.
set_max_delay  10000.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {line_clk host_clk ring_clk}]
set_false_path -hold                         -from [get_clocks scan_clk] -to [get_clocks {line_clk host_clk ring_clk}]
set_max_delay  10000.0 -ignore_clock_latency -from [get_clocks {line_clk host_clk ring_clk}] -to [get_clocks scan_clk]
set_false_path -hold                         -from [get_clocks {line_clk host_clk ring_clk}] -to [get_clocks scan_clk]
