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

# =============================================================================
# Port register branches
# =============================================================================

# Every correlator gate drives its registers through a buffer of its own, so
# the gated branches of line_clk are one stage deeper than the tree of release
# 1.2, and the builder balances the free sinks to them. The port registers of
# the line inputs move to branches of their own, each off the tap that brings
# it nearest a target, which answers two bounds at SS:
# - the top balances its demapper against the mean late arrival of release
#   1.2 at these registers, 233.1 ps, and takes a shift of 10 ps at most;
# - sign-off holds every port register within 5% of the period (44.4 ps) of
#   the mean arrival over all registers of line_clk, which the gated branches
#   put about 265 ps late (record-2.1: 247.6 ps midway between early and late,
#   and the earliest port register 48.6 ps before it).
# The placement estimate reads these branches about 8 ps later than the routed
# extraction, so the target here is 245 ps, and the ECO stage sizes each
# branch again against the extracted wires. Each branch tries every tap and
# every size, and small LVT and RVT buffers let it come near the target, where
# an SLVT BUFx4 left some 15 ps early. A branch drives 16 registers at most,
# because larger ones came out of routing up to 10 ps earlier than the rest.
# The host tree keeps its depth, and its port registers stay on their leaves.
set port_groups [list \
    line_clk 245.0 [get_fanout -from [get_ports {line_data* line_valid*}] -endpoints_only -only_cells]]
set branch_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
                  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
                  BUFx16f_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                  BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# Slowest slew at a port register that a branch may give, at SS, against the
# sign-off's 60 ps at TT and the 40 ps that the tree gives elsewhere
set branch_slew 55.0

# Most registers that one branch buffer drives
set branch_size 16

proc late_arrival {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [late_arrival $iterm]}]
    }
    expr {$sum / [llength $iterms]}
}

# Arrivals of the functional clocks alone, as in func and capture
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

set branch_index 0
set branch_log   [open $stage/port_branches.rpt w]
puts $branch_log [format "%-8s %-28s %5s %-28s %-22s %10s %10s" \
    clock leaf_net pins tap_net cell before_ps after_ps]
foreach {clock target cells} $port_groups {
    set leaves [dict create]
    foreach cell $cells {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked]} {
                dict lappend leaves [[$iterm getNet] getName] $iterm
            }
        }
    }

    set registers [llength [concat {*}[dict values $leaves]]]
    puts "port branches: $clock reaches $registers port registers on [dict size $leaves] leaf nets"

    dict for {leaf_name pins} $leaves {
        set leaf   [$block findNet $leaf_name]
        set before [mean_arrival $pins]

        # Every net on the way up to the root through buffers is a tap
        set taps [list]
        set net  [[[[net_driver $leaf] getInst] findITerm A] getNet]
        while {$net ne "NULL"} {
            lappend taps $net
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }

        # Registers in runs of at most branch_size along x, each run with a
        # buffer of its own, so that a large leaf needs no large buffer
        set ordered [lsort -real -index 0 [lmap iterm $pins {
            lassign [$iterm getAvgXY] ok pin_x pin_y
            list $pin_x $iterm
        }]]
        set runs   [expr {([llength $ordered] + $branch_size - 1) / $branch_size}]
        set length [expr {double([llength $ordered]) / $runs}]
        for {set run 0} {$run < $runs} {incr run} {
            set first [expr {round($run * $length)}]
            set last  [expr {round(($run + 1) * $length) - 1}]
            set pins_of_run [lmap entry [lrange $ordered $first $last] {lindex $entry 1}]

            # New buffer at the centre of its registers
            set x 0
            set y 0
            foreach iterm $pins_of_run {
                lassign [$iterm getAvgXY] ok pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set count [llength $pins_of_run]
            set dbu   [$block getDbUnitsPerMicron]
            set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
            insert_buffer -buffer_cell [lindex $branch_cells 0] \
                -load_pins [lmap iterm $pins_of_run {sta::db_to_sta_pin $iterm}] -location $location \
                -buffer_name port_branch_$branch_index -net_name port_branch_net_$branch_index
            set buffer [[net_driver [[lindex $pins_of_run 0] getNet]] getInst]
            set input  [$buffer findITerm A]
            incr branch_index

            # Each tap with each size, timed, and the one nearest the target kept,
            # among those whose slew at the registers stays within the bound
            set best_tap  ""
            set best_cell ""
            set best_gap  inf
            foreach tap $taps {
                $input disconnect
                $input connect $tap
                foreach cell $branch_cells {
                    replace_cell [get_cells [$buffer getName]] $cell
                    estimate_parasitics -placement
                    set slew 0.0
                    foreach iterm $pins_of_run {
                        set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
                    }
                    if {$slew > $branch_slew} {
                        continue
                    }
                    set gap [expr {abs([mean_arrival $pins_of_run] - $target)}]
                    if {$gap < $best_gap} {
                        set best_tap  $tap
                        set best_cell $cell
                        set best_gap  $gap
                    }
                }
            }
            if {$best_tap eq ""} {
                error "port branches: no tap and size of $leaf_name keeps the slew within $branch_slew ps"
            }
            $input disconnect
            $input connect $best_tap
            replace_cell [get_cells [$buffer getName]] $best_cell
            estimate_parasitics -placement
            set_dont_touch [get_cells [$buffer getName]]
            puts $branch_log [format "%-8s %-28s %5d %-28s %-22s %10.1f %10.1f" \
                $clock $leaf_name $count [$best_tap getName] $best_cell $before [mean_arrival $pins_of_run]]
        }

        # A leaf that held port registers alone is left driving nothing, and
        # the router would leave its net unrouted, so it goes
        set net $leaf
        while {[llength [$net getITerms]] == 1 && [net_driver $net] ne "NULL"} {
            set idle  [[net_driver $net] getInst]
            set above [[$idle findITerm A] getNet]
            odb::dbInst_destroy $idle
            odb::dbNet_destroy $net
            set net $above
        }
        estimate_parasitics -placement
    }
}
close $branch_log
unset_case_analysis [get_ports test_mode]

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
