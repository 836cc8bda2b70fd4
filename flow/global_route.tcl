# =============================================================================
# global_route.tcl : global routing and repair on routed estimates
# =============================================================================

source flow/corners.tcl
source flow/reports.tcl

read_db  $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source   $platform/setRC.tcl

set block  [ord::get_db_block]
set stage  $::env(STAGE_DIR)
set design $::env(DESIGN)

# =============================================================================
# Global route
# =============================================================================

source flow/routing.tcl

# A via from M5 onto an SRAM pin leaves a short M4 stub, which the router
# stretches for minimum area into the macro's supply bars. M5 is closed over
# the pin column of each macro, so that every pin is reached on M4 from the
# west.
set m5      [[ord::get_db_tech] findLayer M5]
set m5_step [lindex [[$block findTrackGrid $m5] getGridPatternX 0] 2]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $m5 \
            [expr {[$box xMin] - $m5_step / 2}] [$box yMin] [expr {[$box xMin] + $m5_step}] [$box yMax]
    }
}

global_route -congestion_report_file $stage/congestion_before_repair.rpt -verbose

estimate_parasitics -global_routing
write_slack_table $stage/slack_before_repair.rpt

# =============================================================================
# Repair
# =============================================================================

# Extraction took up to 13 ps of hold from input ports to the ring node
# against the routed estimate, which the wider margin covers
set setup_margin 0.0
set hold_margin  15.0

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
global_route -end_incremental
check_placement

# A full route again gives the overflow of the repaired placement
global_route -congestion_report_file $stage/congestion.rpt -verbose

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing

write_slack_table $stage/slack.rpt
write_cell_counts $block $stage/cells.rpt

report_checks -path_delay max -group_path_count 3 -digits 1 -format end     > $stage/endpoints.rpt
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 > $stage/paths.rpt
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1    > $stage/hold_paths.rpt
report_design_area                                                          > $stage/area.rpt

write_db  $stage/$design.odb
write_def $stage/$design.def
