# =============================================================================
# eco2_chains.tcl : scan chains traced from the scan inputs
# =============================================================================

# A chain element is a scan flop reached at SI, or a flop reached at D
# through one of the ECO's scan multiplexers, whose chain input is B1. Port
# and hold buffers and inverter pairs may stand between two elements, and
# each element comes with the inverters passed on the way.
proc chain_loads {net mux_pattern {inverters 0} {muxed 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set name   [$inst getName]
        set pin    [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || [string match scan_out_gate_* $name] || ($muxed && $pin eq "D")} {
            lappend loads [list $inst $inverters]
        } elseif {$pin eq "B1" && [string match $mux_pattern $name]} {
            lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] $mux_pattern $inverters 1]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set passed [expr {$inverters + [string match INV* $master]}]
            lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] $mux_pattern $passed $muxed]
        }
    }
    return $loads
}

# Flops of every chain in order, with the inverters between them
proc trace_chains {block mux_pattern} {
    set chains {}
    for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
        set net   [[$block findBTerm scan_in\[$chain\]] getNet]
        set flops {}
        set inverters 0
        while 1 {
            set loads [chain_loads $net $mux_pattern]
            if {[llength $loads] != 1} {
                error "chain $chain has [llength $loads] scan loads on [$net getName]"
            }
            lassign [lindex $loads 0] next passed
            incr inverters $passed
            if {[$next getName] eq "scan_out_gate_$chain"} {
                break
            }
            if {[string match scan_out_gate_* [$next getName]]} {
                error "chain $chain ends at [$next getName]"
            }
            if {[lsearch -exact $flops $next] >= 0} {
                error "chain $chain passes [$next getName] twice"
            }
            lappend flops $next
            set net [[$next findITerm QN] getNet]
        }
        lappend chains [list $flops $inverters]
    }
    return $chains
}

proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Domain of each chain, as the start layout's report gives it
proc read_domains {path} {
    set domains [dict create]
    set source  [open $path]
    gets $source
    while {[gets $source line] >= 0} {
        if {[llength $line] >= 2} {
            dict set domains [lindex $line 0] [lindex $line 1]
        }
    }
    close $source
    return $domains
}

# The stitch stage's columns. Every flop of the block inverts from its input
# to QN, so the inversions are the length plus the inverters passed.
proc write_chains {block mux_pattern domains path} {
    set report [open $path w]
    puts $report [format "%-6s %-10s %7s %-60s %-60s %10s" chain domain length first last inversions]
    set chain 0
    foreach entry [trace_chains $block $mux_pattern] {
        lassign $entry flops inverters
        set last [plain_name [lindex $flops end]]
        if {[string match {*sync.stage1_q*} $last]} {
            error "chain $chain ends on the first synchronizer stage $last"
        }
        set length [llength $flops]
        puts $report [format "%-6d %-10s %7d %-60s %-60s %10d" $chain [dict get $domains $chain] $length \
            [plain_name [lindex $flops 0]] $last [expr {$length + $inverters}]]
        incr chain
    }
    close $report
}
