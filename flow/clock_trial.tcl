# =============================================================================
# clock_trial.tcl : trial clock trees for the insertion delay record
# =============================================================================

source flow/setup.tcl

read_db  $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
source   $platform/setRC.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set stage  $::env(STAGE_DIR)
set design $::env(DESIGN)

set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires run on M5, whose resistance is under half the platform's
# default clock estimate
set_wire_rc -clock -layer M5

# =============================================================================
# Trees
# =============================================================================

source flow/sram_clocks.tcl
set macro_clocks [detach_sram_clocks $block]

# Both fast trees are built in SLVT, since RVT levels below the trunk would
# take the farthest line sink past the insertion delay limit
clock_tree_synthesis \
    -root_buf  BUFx16f_ASAP7_75t_SL \
    -buf_list  {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

attach_sram_clocks $block $macro_clocks BUFx4_ASAP7_75t_SL

global_connect
detailed_placement
check_placement

# =============================================================================
# Reports
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_latency -digits 1                                        > $stage/latency.rpt
report_clock_skew -digits 1                                           > $stage/skew.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 -format end > $stage/slack.rpt

set slvt  0
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set record [open $stage/cells.rpt w]
puts $record [format "%-20s %8d" instances $total]
puts $record [format "%-20s %8d" slvt      $slvt]
puts $record [format "%-20s %8.2f" slvt_pct [expr {100.0 * $slvt / $total}]]
close $record

write_db  $stage/$design.odb
write_def $stage/$design.def
