# =============================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode at each corner
# =============================================================================

source flow/corners.tcl

set mode $::env(MODE)
set out  $::env(HANDOFF_DIR)
set sdc  $::env(MODE_SDC)

# Constraints first, so that the parasitics read after them time the port loads
read_db  $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $sdc
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}

# =============================================================================
# Mean clock arrival
# =============================================================================

# The registers of mean_clock_arrival: rising edge, no macros, no clock gates
# or dividers. Their midpoint must equal the sign-off's own mean, or the
# register set has drifted from it. The block's constraints count from the
# register nearest that mean (-reference_pin), whose late arrival OpenSTA
# takes for -max and its early arrival for -min, so those two are kept: the
# mean itself lay up to 1.02 ps from them.
proc mean_arrival {clock corner} {
    set early 0.0
    set late  0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set drives_clock 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} {
                set drives_clock 1
            }
        }
        if {$drives_clock} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
        if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> min max] && [string is double -strict $min]
            && [string is double -strict $max]} {
            set early [expr {$early + $min}]
            set late  [expr {$late + $max}]
            incr count
        }
    }
    if {$count == 0} {
        error "$clock reaches no register at $corner in $::mode"
    }
    set early [expr {$early / $count}]
    set late  [expr {$late / $count}]
    set mean  [mean_clock_arrival $clock $corner]
    if {abs(($early + $late) / 2 - $mean) > 0.05} {
        error "$clock at $corner: midpoint [expr {($early + $late) / 2}] of $count registers against the mean $mean"
    }

    # Reference register
    set reference [dict get [at_mean_arrival $clock] -reference_pin]
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $reference}
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> min max] || ![string is double -strict $min]
        || ![string is double -strict $max]} {
        error "$clock at $corner: no arrival at the reference register [get_full_name $reference]"
    }
    return [list $min $max [get_full_name $reference]]
}

# =============================================================================
# Stand-alone files
# =============================================================================

# Blank lines are written one at a time
proc emit {output line} {
    if {$line ne "" || $::previous ne ""} {
        puts $output $line
    }
    set ::previous $line
}

# Each source is written in place and each Tcl variable by its value. A port
# budget against a clock's mean arrival becomes one against the clock at the
# port: an input delay gains the mean arrival, and an output delay, which
# counts back from the capturing edge, loses it.
proc expand {file_name output corner} {
    upvar #0 values values arrivals arrivals
    set file [open $file_name]
    set lines [split [string trimright [read $file] \n] \n]
    close $file

    set skip 0
    foreach line $lines {
        if {$skip} {
            set skip [expr {$line ne "\}"}]
            continue
        }

        # Files and the sign-off procedure
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            expand [file join [file dirname $file_name] $name] $output $corner
            continue
        }
        if {[regexp {^source /} $line] || $line eq "# Port budgets from the mean clock arrival"} {
            continue
        }
        if {$line eq "if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{"} {
            emit $output "set_propagated_clock \[all_clocks\]"
            set skip 1
            continue
        }

        # Variables
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
            lassign [mean_arrival $clock $corner] early late reference
            dict set arrivals $name [list $clock $early $late]
            emit $output [format "# %s arrival at %s, the register nearest the mean: %.1f ps early (-min), %.1f ps late (-max)" \
                $clock $reference $early $late]
            continue
        }
        if {[regexp {^set (\w+) (-?[0-9.]+)$} $line -> name value]} {
            dict set values $name $value
            continue
        }

        # Port budgets
        if {[regexp {^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)(\s+-add_delay)?\s+(.*)$} \
                 $line -> command name side value add ports]} {
            if {![dict exists $arrivals $name]} {
                error "$file_name: '$line' before its arrival"
            }
            lassign [dict get $arrivals $name] clock early late
            set arrival [expr {$side eq "max" ? $late : $early}]
            set value [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
            set line [format "%-16s -clock %-8s -%s %7.1f%s %s" $command $clock $side $value $add $ports]
        }
        foreach name [regexp -all -inline {\$\w+} $line] {
            set name [string range $name 1 end]
            if {[dict exists $values $name]} {
                set line [string map [list "\$$name" [dict get $values $name]] $line]
            }
        }

        # Anything left that a plain SDC reader would not take
        if {![string match #* $line] && [regexp {\$|\{\*\}|\[(expr|info|at_mean_arrival|mean_clock_arrival)\y|^\s*(if|proc|source)\y} $line]} {
            error "$file_name: cannot write '$line' as plain SDC"
        }
        emit $output $line
    }
}

foreach {corner name kit} {slow ss SS fast ff FF} {
    set values   {}
    set arrivals {}
    set previous {}
    set text [open $out/lunette_dsk_${mode}_$name.sdc.tmp w]
    puts $text "# lunette_dsk_${mode}_$name.sdc : $mode mode constraints of the routed block at $kit"
    puts $text "# Written by flow/handoff_sdc.tcl (make handoff) from $sdc."
    puts $text "# Times in ps, loads in fF. The port budgets count from the clock at the port"
    puts $text "# and hold the block's mean clock arrival at $kit, so they serve this corner only."
    puts $text ""
    expand $sdc $text $corner
    close $text
    file rename -force $out/lunette_dsk_${mode}_$name.sdc.tmp $out/lunette_dsk_${mode}_$name.sdc
}
