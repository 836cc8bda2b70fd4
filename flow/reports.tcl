# =============================================================================
# reports.tcl : slack by clock and corner, and cell counts
# =============================================================================

# Worst and total slack of each clock's endpoints at each corner
proc write_slack_table {file_name} {
    set report [open $file_name w]
    puts $report [format "%-6s %-10s %10s %12s %8s %10s %12s %8s" \
        corner clock setup_wns setup_tns failing hold_wns hold_tns failing]
    foreach corner {slow fast} {
        foreach clock [all_clocks] {
            set figures {}
            foreach delay {max min} {
                set worst [find_timing_paths -path_delay $delay -corner $corner -to $clock -sort_by_slack]
                set paths [find_timing_paths -path_delay $delay -corner $corner -to $clock \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
                set total 0.0
                foreach path $paths {
                    set total [expr {$total + [get_property $path slack]}]
                }
                lappend figures [get_property [lindex $worst 0] slack] $total [llength $paths]
            }
            puts $report [format "%-6s %-10s %10.1f %12.1f %8d %10.1f %12.1f %8d" $corner [get_name $clock] {*}$figures]
        }
    }
    close $report
}

# Instances without the macros and fill, and the SLVT share of them
proc write_cell_counts {block file_name} {
    set total 0
    set slvt  0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set report [open $file_name w]
    puts $report [format "%-20s %8d"   instances $total]
    puts $report [format "%-20s %8d"   slvt      $slvt]
    puts $report [format "%-20s %8.2f" slvt_pct  [expr {100.0 * $slvt / $total}]]
    close $report
}
