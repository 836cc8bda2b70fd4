# =============================================================================
# handoff_sdc.tcl : stand-alone constraints of one mode at one corner
# =============================================================================

# The session reads what a top reads for one corner, in the order and with
# the timer of the own SDC check: the routed netlist without fill, the cells'
# abstracts, that corner's Liberty files alone, the extracted wires, and then
# the block's constraints. Those count each port budget from the register
# nearest the clock's mean arrival (-reference_pin), taken while they are
# read. Registers within a fraction of a picosecond of the mean differ by
# more than 1 ps in late arrival, so which one is taken depends on the timer,
# on what the session holds and on the point of the call: on the layout of
# run record-2.2, the flow's timer with both corners loaded, the same with
# the slow corner alone, and OpenROAD with the netlist at SS took registers
# 266.1, 266.8 and 267.2 ps late at SS.
set mode   $::env(MODE)
set corner $::env(CORNER)
set out    $::env(HANDOFF_DIR)
set sdc    $::env(MODE_SDC)

foreach library $::env(HANDOFF_LIBERTY) {
    read_liberty $library
}
foreach lef $::env(HANDOFF_LEF) {
    read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design  $::env(DESIGN)
read_spef    $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc     $sdc

# =============================================================================
# Reference register
# =============================================================================

# The arrival report of one pin as text
proc arrival_text {pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    return [sta::redirect_string_end]
}

# The register that the constraints' own call took while they were read, kept
# in their variable (a later call, with every constraint in place, can take
# another), and its early and late arrival, which OpenSTA takes for -min and
# -max of a budget with -reference_pin
proc reference_arrival {clock name} {
    if {![info exists ::$name] || ![dict exists [set ::$name] -reference_pin]} {
        error "$clock at $::corner: no reference register in the constraints' variable $name"
    }
    set reference [dict get [set ::$name] -reference_pin]
    set text [arrival_text $reference]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> min max] || ![string is double -strict $min]
        || ![string is double -strict $max]} {
        error "$clock at $::corner: no arrival at the reference register [get_full_name $reference]"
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
# budget against a clock's reference register becomes one against the clock
# at the port: an input delay gains that register's arrival, and an output
# delay, which counts back from the capturing edge, loses it.
proc expand {file_name output} {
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
            expand [file join [file dirname $file_name] $name] $output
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
            lassign [reference_arrival $clock $name] early late reference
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

set kit      [string toupper $corner]
set values   {}
set arrivals {}
set previous {}
set text [open $out/lunette_dsk_${mode}_$corner.sdc.tmp w]
puts $text "# lunette_dsk_${mode}_$corner.sdc : $mode mode constraints of the routed block at $kit"
puts $text "# Written by flow/handoff_sdc.tcl (make handoff) from $sdc."
puts $text "# Times in ps, loads in fF. The port budgets count from the clock at the port"
puts $text "# and hold the arrival at $kit of the register that the block's constraints count"
puts $text "# from, so they serve this corner only."
puts $text ""
expand $sdc $text
close $text
file rename -force $out/lunette_dsk_${mode}_$corner.sdc.tmp $out/lunette_dsk_${mode}_$corner.sdc
