# =============================================================================
# eco1_modes.tcl : slack of one sign-off mode on extracted wires
# =============================================================================

source flow/corners.tcl

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source  $platform/setRC.tcl

foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}

# The flow's slack table, with a dash for a clock that times nothing in this
# mode (scan_clk in func, the functional clocks in shift)
set report [open $::env(REPORT) w]
puts $report [format "%-8s %-6s %-10s %10s %8s %10s %8s" mode corner clock setup_wns failing hold_wns failing]
foreach corner {slow fast} {
    foreach clock [all_clocks] {
        set figures {}
        foreach delay {max min} {
            set worst [find_timing_paths -path_delay $delay -corner $corner -to $clock -sort_by_slack]
            set fails [find_timing_paths -path_delay $delay -corner $corner -to $clock \
                -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
            if {[llength $worst]} {
                lappend figures [format %.1f [get_property [lindex $worst 0] slack]] [llength $fails]
            } else {
                lappend figures - -
            }
        }
        puts $report [format "%-8s %-6s %-10s %10s %8s %10s %8s" $::env(MODE) $corner [get_name $clock] {*}$figures]
    }
}
close $report
