# =============================================================================
# eco.tcl : hold, slew and load repair on the routed block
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
# Extracted timing
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage/before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage/before.spef
}

write_slack_table $stage/slack_before.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical_before.rpt

# =============================================================================
# Repair
# =============================================================================

# Hold is repaired to 8 ps at the fast corner, because flat timing at the top
# costs up to 6 ps and the flow's extraction reads a few ps from sign-off's
proc cell_signature {block} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        lappend cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    return [lsort $cells]
}

set hold_margin 8.0

# Port branches
#
# The placement stage sizes each port branch of line_clk against estimated
# wires, and the extraction reads the branches spread over some 25 ps. The
# sign-off holds every port register within 44.4 ps of the mean arrival over
# all line_clk registers, so each branch buffer is sized again here against
# the extracted wires, which keep their shape when only the size changes. The
# target is a mean late arrival of 235 ps at SS at the branch's registers,
# 1.9 ps after the 233.1 ps of release 1.2 that the top balances against.
set port_target 235.0
set port_cells  {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
                 BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                 BUFx16f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                 BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set port_slew   55.0

proc size_port_branches {target} {
    global port_cells port_slew stage
    set block [ord::get_db_block]
    set_case_analysis 0 [get_ports test_mode]
    set log [open $stage/port_branches.rpt w]
    puts $log [format "%-22s %5s %-22s %-22s %10s %10s" buffer pins before after before_ps after_ps]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match port_branch_* [$inst getName]]} {
            continue
        }
        set pins [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isClocked]} continue
            sta::db_to_sta_pin $iterm
        }]
        set cell     [get_cells [$inst getName]]
        set original [[$inst getMaster] getName]
        set before   [port_mean $pins]
        unset_dont_touch $cell

        set best     $original
        set best_gap [expr {abs($before - $target)}]
        foreach master $port_cells {
            replace_cell $cell $master
            set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
            if {$slew > $port_slew} {
                continue
            }
            set gap [expr {abs([port_mean $pins] - $target)}]
            if {$gap < $best_gap} {
                set best     $master
                set best_gap $gap
            }
        }
        replace_cell $cell $best
        set_dont_touch $cell
        puts $log [format "%-22s %5d %-22s %-22s %10.1f %10.1f" \
            [$inst getName] [llength $pins] $original $best $before [port_mean $pins]]
    }
    close $log
    unset_case_analysis [get_ports test_mode]
}

proc port_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}
set before      [cell_signature $block]

source flow/routing.tcl
remove_fillers
global_route -start_incremental
size_port_branches $port_target
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

set after   [cell_signature $block]
set changed 0
set known   [dict create]
foreach cell $before {
    dict set known $cell 1
}
foreach cell $after {
    if {![dict exists $known $cell]} {
        incr changed
    }
}
incr changed [expr {max(0, [llength $before] - [llength $after])}]
puts "eco: $changed cell entries changed"

# =============================================================================
# Detailed route
# =============================================================================

# With nothing changed the routed wires stand as they are
if {$changed > 0} {
    detailed_route \
        -output_drc            $stage/drc.rpt \
        -bottom_routing_layer  M2 \
        -top_routing_layer     M7 \
        -verbose               1
    check_antennas
} else {
    close [open $stage/drc.rpt w]
}

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db  $stage/$design.odb
write_def $stage/$design.def

# =============================================================================
# Reports
# =============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage/after.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage/after.spef
}

write_slack_table $stage/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.rpt
