# =============================================================================
# lunette_dsk_flow.sdc : synthesis and layout constraints of all modes
# =============================================================================

source [file join [file dirname [info script]] lunette_dsk_common.sdc]

# test_mode and scan_en are left free, so every register sees its functional
# clock and scan_clk through the test muxes, and func and shift close together.
# Beyond that the flow constrains the endpoints that the modes of sign-off
# constrain, and the bound on the test inputs below is the one addition.

# Inner pins are named flat, as layout and sign-off see them. Synthesis keeps
# the modules, finds none of them and drops those commands with a warning,
# which is harmless because the pins belong to kept cells and a short path.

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

# In capture, scan_clk reaches the ring registers alone, and the ring inputs
# count from the mean arrival at those, which record-2.1 read 13.2 ps earlier
# at FF than the mean over every register that scan_clk reaches (194.1 against
# 207.3 ps). Here test_mode is free and scan_clk reaches every register, so the
# flow takes the minimum delay of the ring inputs on scan_clk 15 ps below
# capture's 0, and its hold repair covers capture as well. The modes of
# sign-off keep their own minimum of 0.
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_arrival -max 2000.0            [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
set_input_delay  {*}$ring_arrival -min 0.0               [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
set_input_delay  {*}$scan_arrival -max 2000.0 -add_delay [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
set_input_delay  {*}$scan_arrival -min -15.0  -add_delay [get_ports {ring_in_valid ring_in_data* ring_node_id* ring_rst_n}]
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

# test_mode and scan_en change only between patterns, and every mode of
# sign-off holds both by case analysis, so no mode times a path from them. The
# flow bounds their trees to one line_clk period all the same, so that they are
# buffered and no scan enable pin is left unconstrained. Both count from
# scan_clk, without a hold check into the functional clocks, and their paths
# are reported as a group of their own.
set_input_delay  {*}$scan_arrival -max 0.0               [get_ports {test_mode scan_en}]
set_input_delay  {*}$scan_arrival -min 0.0               [get_ports {test_mode scan_en}]
set_max_delay    888.9 -ignore_clock_latency -from [get_ports {test_mode scan_en}] -to [all_clocks]
group_path       -name test_inputs           -from [get_ports {test_mode scan_en}]

# Each chain ends in a gate on scan_en. Shift holds scan_en at 1, so only the
# last flop is timed to scan_out there, and func and capture hold scan_out low.
# No mode times scan_en to scan_out, so the flow does not either.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# The selects of the three clock muxes are static in every mode, so sign-off
# infers no clock gating check on them. With the test inputs free the timer
# would check each select against the clocks that its mux passes.
set_disable_inferred_clock_gating [get_pins {
    u_line_occ.u_mux.u_select/A2      u_line_occ.u_mux.u_select/B2
    u_host_occ.u_mux.u_select/A2      u_host_occ.u_mux.u_select/B2
    u_ring_clock_mux.u_select/A2      u_ring_clock_mux.u_select/B2
}]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] lunette_dsk_crossings.sdc]

# The test muxes give most registers both scan_clk and a functional clock,
# which never pass together, so most paths between the two are one register
# pair timed twice. They are bounded by the scan_clk period, without hold. In
# capture the ring node's paths are real crossings, and the ring_clk bounds
# above time the same register pairs without clock latency.
set_max_delay  10000.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {line_clk host_clk ring_clk}]
set_false_path -hold                         -from [get_clocks scan_clk] -to [get_clocks {line_clk host_clk ring_clk}]
set_max_delay  10000.0 -ignore_clock_latency -from [get_clocks {line_clk host_clk ring_clk}] -to [get_clocks scan_clk]
set_false_path -hold                         -from [get_clocks {line_clk host_clk ring_clk}] -to [get_clocks scan_clk]

# The capture trigger of each controller leaves a scan_clk register for a
# synchronizer on the raw PLL clock. Every mode bounds it as a crossing, so it
# takes the crossing bound here too, which wins over the scan_clk bound above
# because it names the synchronizer pins.
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks scan_clk] \
    -to [get_pins {u_line_occ.u_trigger_sync.stage1_q*/D u_host_occ.u_trigger_sync.stage1_q*/D}]
