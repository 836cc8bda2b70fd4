# =============================================================================
# check_views.tcl : port timing of the flat block or of its view
# =============================================================================

set step   $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)

# =============================================================================
# Design
# =============================================================================

foreach library $::env(CHECK_LIBERTY) {
    read_liberty $library
}

# OpenROAD links a netlist only against the cells' abstracts
if {$step eq "budgets"} {
    foreach lef $::env(CHECK_LEF) {
        read_lef $lef
    }
}

if {$step in {flat budgets}} {
    read_verilog $::env(CHECK_NETLIST)
    link_design  lunette_dsk
    read_spef    $::env(CHECK_SPEF)

    # The flat step's constraints come without port budgets and drivers, and
    # every port is timed below from zero against its own clock
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SDC)
} else {
    read_verilog $::env(CHECK_WRAPPER)
    link_design  lunette_dsk_view

    foreach {name period} $::env(CHECK_CLOCKS) {
        create_clock -name $name -period $period [get_ports $name]
    }

    # The view's delays carry no derate and its checks do, so the top derates
    # the view's cells as the block's constraints derate its own
    set_timing_derate -early -cell_delay $::env(CHECK_DERATE_EARLY)
    set_timing_derate -late  -cell_delay $::env(CHECK_DERATE_LATE)
    set_load $::env(CHECK_LOAD) [all_outputs]
}

# A stand-alone SDC must make its own clocks propagated, so that budgets
# leave them as the file has them
if {$step ne "budgets"} {
    set_propagated_clock [all_clocks]
}

proc ps {time} {
    format %.2f [sta::time_sta_ui $time]
}

# The figures of the Liberty model: the data delay against the clock latency
# at the register plus its setup or hold time, and the clock-to-output delay
proc input_figure {path_end} {
    set data  [$path_end data_arrival_time]
    set clock [$path_end target_clk_delay]
    set check [$path_end margin]
    if {[$path_end check_role] in {setup recovery}} {
        return [ps [expr {$data - $clock + $check}]]
    }
    return [ps [expr {$clock - $data + $check}]]
}

# The largest figure of each capture clock and arc of an input. Each search
# frees the path ends of the one before, so they are taken in here at once.
# Returns whether a recovery or removal check was among them.
proc add_figures {figures_name name edge path_ends} {
    upvar $figures_name figures
    set asynchronous 0
    foreach path_end $path_ends {
        set role [$path_end check_role]
        if {$role in {recovery removal}} {
            set asynchronous 1
            set role [expr {$role eq "recovery" ? "setup" : "hold"}]
        }
        if {$role ni {setup hold}} {
            error "$name: $role check, which the view has no arc for"
        }
        set key    [list [get_name [$path_end target_clk]] ${role}_$edge]
        set figure [input_figure $path_end]
        if {![dict exists $figures $key] || $figure > [dict get $figures $key]} {
            dict set figures $key $figure
        }
    }
    return $asynchronous
}

# =============================================================================
# Port figures
# =============================================================================

# Budgets: the worst setup and hold slack of each port, from the slack of its
# own pin, which a path search for each port would take minutes to find. A
# port held by case analysis shows zero slack on its pin and has no path, so
# it counts as untimed.
if {$step eq "budgets"} {
    set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
    set lines {}
    set pins [[sta::top_instance] pin_iterator]
    while {[$pins has_next]} {
        set pin  [$pins next]
        set name [get_full_name $pin]
        if {$name in $clock_ports} {
            continue
        }
        foreach delay {max min} {
            set slack [get_property $pin slack_$delay]
            if {[sta::pin_sim_logic_value $pin] in {0 1} || ![string is double -strict $slack] || abs($slack) > 1e20} {
                set slack none
            } else {
                set slack [format %.2f $slack]
            }
            lappend lines "slack $name $delay $slack"
        }
    }
    $pins finish
    set count [llength $lines]
} else {
    set clock_ports {}
    set lines {}
    foreach clock [all_clocks] {
        set sources [get_property $clock sources]
        lappend clock_ports {*}[lmap source $sources { get_full_name $source }]
        lappend lines [format "clock %s %s %s" [get_name $clock] [get_full_name [lindex $sources 0]] \
            [format %.2f [get_property $clock period]]]
    }

    # Inputs count from the default arrival clock, as the model's arcs do, so
    # that each port needs no delay of its own and every capture clock shows
    sta::set_use_default_arrival_clock 1

    set arcs 0
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} {
            continue
        }

        # Recovery and removal at an asynchronous reset pin bound the input as
        # setup and hold do, and the view must cover the larger of each pair
        set figures [dict create]
        foreach edge {rise fall} {
            # OpenSTA puts the recovery and removal checks of every clock into
            # one path group, so a search keeps only the worst clock of each.
            # A port with such a check is searched again for each clock.
            if {[add_figures figures $name $edge [find_timing_paths -path_delay min_max -${edge}_from $port]]} {
                foreach clock [all_clocks] {
                    add_figures figures $name $edge [find_timing_paths -path_delay min_max -${edge}_from $port -to $clock]
                }
            }
        }
        dict for {key figure} $figures {
            lappend lines [format "arc %s %s %s %s" $name {*}$key $figure]
            incr arcs
        }
    }

    # Each output is timed against the clock of the registers that launch it,
    # which its unconstrained paths tell
    set outputs {}
    foreach port [all_outputs] {
        set clocks {}
        foreach path_end [find_timing_paths -unconstrained -path_delay max -to $port -endpoint_path_count 10] {
            set clock [get_property $path_end startpoint_clock]
            if {$clock ne "" && [get_name $clock] ni $clocks} {
                lappend clocks [get_name $clock]
            }
        }
        if {[llength $clocks] > 1} {
            error "[get_full_name $port] is launched by [join $clocks {, }], and the check takes one clock a port"
        }
        if {[llength $clocks]} {
            set_output_delay 0 -clock [get_clocks $clocks] $port
            lappend outputs $port
        }
    }

    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach path_end [find_timing_paths -path_delay min_max -${edge}_to $port] {
                set kind [expr {[$path_end min_max] eq "max" ? "output_max" : "output_min"}]
                lappend lines [format "arc %s %s %s_%s %s" $name [get_name [$path_end target_clk]] $kind $edge \
                    [ps [$path_end data_arrival_time]]]
                incr arcs
            }
        }
    }
    set count $arcs
}

set file [open $report w]
puts $file "check_views $step $corner"
puts $file [join $lines \n]
puts $file "end $count"
close $file
