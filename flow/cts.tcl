# =============================================================================
# cts.tcl : clock trees, SRAM clock pins and timing repair
# =============================================================================

source flow/corners.tcl
source flow/sram_clocks.tcl
source flow/reports.tcl

read_db  $::env(STITCH_DB)
read_sdc $::env(SDC_FILE)
source   $platform/setRC.tcl

set block  [ord::get_db_block]
set stage  $::env(STAGE_DIR)
set design $::env(DESIGN)

set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires run on M5, whose resistance is under half the platform's
# default clock estimate
set_wire_rc -clock -layer M5

# =============================================================================
# Ports and scan wiring
# =============================================================================

# Every switching port gets a buffer of its own, and the chains load every
# flop output with a scan input
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# =============================================================================
# Trees
# =============================================================================

set macro_clocks [detach_sram_clocks $block]

# Both fast trees and the ring tree are built in SLVT, since RVT levels below
# the trunk would take the farthest line sink past the insertion delay limit
clock_tree_synthesis \
    -root_buf  BUFx16f_ASAP7_75t_SL \
    -buf_list  {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    {*}$::env(CTS_ARGS)

attach_sram_clocks $block $macro_clocks BUFx4_ASAP7_75t_SL

global_connect
detailed_placement

# =============================================================================
# Timing repair
# =============================================================================

# Port budgets count from the mean clock arrival at the registers, which the
# constraints take from the tree once it stands
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set setup_margin 5.0
set hold_margin  10.0

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin

detailed_placement
improve_placement
check_placement

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement

write_slack_table $stage/slack.rpt
write_cell_counts $block $stage/cells.rpt

foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 1                          > $stage/latency_$corner.rpt
    report_clock_skew    -corner $corner -digits 1                          > $stage/skew_$corner.rpt
}
report_checks -path_delay max -group_path_count 3 -digits 1 -format end     > $stage/endpoints.rpt
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 > $stage/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1    > $stage/hold_paths.rpt
report_design_area                                                          > $stage/area.rpt

write_db  $stage/$design.odb
write_def $stage/$design.def
