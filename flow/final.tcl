# =============================================================================
# final.tcl : hand-off views and timing on extracted wires
# =============================================================================

source flow/corners.tcl
source flow/reports.tcl

read_db  $::env(ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source   $platform/setRC.tcl

set block  [ord::get_db_block]
set stage  $::env(STAGE_DIR)
set design $::env(DESIGN)

# =============================================================================
# Views
# =============================================================================

# Written before extraction, which drops the router's patches
write_db      $stage/$design.odb
write_def     $stage/$design.def
write_verilog -remove_cells [get_lib_cells {*/FILLER* */TAPCELL*}] $stage/$design.v

# =============================================================================
# Extraction
# =============================================================================

# The kit has one set of extraction rules, so both corners read the same
# parasitics, each by its own read
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage/$design.spef

foreach corner {slow fast} {
    read_spef -corner $corner $stage/$design.spef
}

# =============================================================================
# Reports
# =============================================================================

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
