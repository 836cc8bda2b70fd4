# =============================================================================
# lunette_dsk_common.sdc : clocks, derates, drivers and loads of every mode
# =============================================================================

# Times in ps and loads in fF, as in the kit's Liberty

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name line_clk -period 888.9   [get_ports line_clk]
create_clock -name host_clk -period 1000.0  [get_ports host_clk]
create_clock -name ring_clk -period 4000.0  [get_ports ring_clk]
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 27.0  [get_clocks line_clk]
set_clock_uncertainty -setup 30.0  [get_clocks host_clk]
set_clock_uncertainty -setup 120.0 [get_clocks ring_clk]
set_clock_uncertainty -setup 120.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks {line_clk host_clk ring_clk scan_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so its delays carry twice the cells' derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         10.0                              [all_outputs]
