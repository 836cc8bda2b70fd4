# =============================================================================
# eco1_patch.tcl : changed cones copied into the routed block
# =============================================================================

read_db $::env(START_DB)
source  $::env(CONES_TCL)

set db     [ord::get_db]
set block  [ord::get_db_block]
set stage  $::env(STAGE_DIR)
set design $::env(DESIGN)

source flow/routing.tcl

proc find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco1: no net $name"
    }
    return $net
}

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

# The database keeps the brackets of a flattened register name escaped, as
# the netlist reader stored those of release 1.0. A name created without the
# escapes reads as a bus bit in the written netlist, apart from its wires.
proc db_name {name} {
    string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Signal nets whose pins change, for the router
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
    }
}

# Fill is recorded before it is removed, so that the route stage can put back
# every filler that no new cell covers under its own name
set record [open $stage/patch_fillers.tcl w]
puts $record "set eco_fillers {"
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        puts $record "    {[list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]}"
    }
}
puts $record "}"
close $record

remove_fillers
global_route -start_incremental

# =============================================================================
# Logic
# =============================================================================

set added {}

foreach name $eco_nets {
    odb::dbNet_create $block $name
}

foreach pair $eco_renamed {
    lassign $pair old new
    [find_inst $old] rename [db_name $new]
}

foreach register $eco_registers {
    lassign $register name master pins leaves
    set flop [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    foreach {pin net} $pins {
        [$flop findITerm $pin] connect [find_net $net]
        touch [find_net $net]
    }
    lappend added $flop
}

foreach cell $eco_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [find_net $net]
        touch [find_net $net]
    }
    lappend added $inst
}

foreach reconnect $eco_reconnects {
    lassign $reconnect name pin net
    set iterm [[find_inst $name] findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [find_net $net]
    touch [find_net $net]
}

foreach port $eco_ports {
    lassign $port name net
    set bterm [$block findBTerm $name]
    touch [$bterm getNet]
    $bterm disconnect
    $bterm connect [find_net $net]
    touch [find_net $net]
}

# =============================================================================
# Removed cells
# =============================================================================

set removed_names {}
proc remove_inst {inst} {
    global removed_names
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    lappend removed_names [$inst getName]
    odb::dbInst_destroy $inst
}

foreach name $eco_removed_cells {
    remove_inst [find_inst $name]
}

# The chain closes over each removed flop. Its functional loads are gone with
# the dead cells, so what remains on its output is the scan path.
foreach name $eco_removed_registers {
    set flop [find_inst $name]
    set si   [[$flop findITerm SI] getNet]
    set qn   [[$flop findITerm QN] getNet]
    foreach iterm [$qn getITerms] {
        if {[$iterm getInst] ne $flop} {
            $iterm disconnect
            $iterm connect $si
            touch $si
        }
    }
    remove_inst $flop
}

# A load reached from a flop's output only through buffers and inverters that
# end on scan inputs or scan-out gates belongs to the chain
proc scan_path {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
        return 1
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
        return 0
    }
    set loads [lsearch -all -inline -not -exact [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
    if {![llength $loads]} {
        return 0
    }
    foreach load $loads {
        if {![scan_path $load]} {
            return 0
        }
    }
    return 1
}

# A replaced flop hands its functional loads to the asynchronous flop that
# now drives its output net, and the chain closes over it as over a removed one
foreach pair $eco_replaced {
    lassign $pair old new
    set flop [find_inst $old]
    set si   [[$flop findITerm SI] getNet]
    set qn   [[$flop findITerm QN] getNet]
    foreach iterm [$qn getITerms] {
        if {[$iterm getInst] ne $flop && ![$iterm isOutputSignal] && [scan_path $iterm]} {
            $iterm disconnect
            $iterm connect $si
            touch $si
        }
    }
    remove_inst $flop
}

# =============================================================================
# Placement
# =============================================================================

# Each new cell starts at the mean of the cells that share its nets, and a
# cell with no placed neighbour starts beside the removed logic
set fanout_limit 24
set added_names  [dict create]
foreach inst $added {
    dict set added_names [$inst getName] 1
}
set position [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $fanout_limit} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set name      [$neighbour getName]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $added_names $name]} {
                    if {[dict exists $position $name]} {
                        lassign [dict get $position $name] x y
                        lappend xs $x
                        lappend ys $y
                    }
                } elseif {[$neighbour isPlaced]} {
                    lassign [centre_of $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            dict set position [$inst getName] [list \
                [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
foreach inst $added {
    set name [$inst getName]
    lassign [expr {[dict exists $position $name] ? [dict get $position $name] : $eco_centre}] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Only the new cells may move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# =============================================================================
# Clock and scan of the new flops
# =============================================================================

# Each new flop takes the leaf net of its own tree with the nearest sink, and
# a scan flop goes into the chain just ahead of the nearest scan flop of that
# tree. It can then never be the end of a chain. The asynchronous reset flops
# have no scan input and stay off the chains.
foreach register $eco_registers {
    lassign $register name master pins leaves
    set qn [dict get $pins QN]
    set flop [find_inst $name]
    lassign [centre_of $flop] x y

    set best_leaf ""
    set best_flop ""
    set leaf_distance Inf
    set flop_distance Inf
    foreach leaf $leaves {
        set net [find_net $leaf]
        foreach iterm [$net getITerms] {
            set sink [$iterm getInst]
            if {[$iterm isOutputSignal] || $sink eq $flop} {
                continue
            }
            lassign [centre_of $sink] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $leaf_distance} {
                set leaf_distance $distance
                set best_leaf $net
            }
            if {[$sink findITerm SI] ne "NULL" && ![dict exists $added_names [$sink getName]] && $distance < $flop_distance} {
                set flop_distance $distance
                set best_flop $sink
            }
        }
    }
    if {$best_leaf eq "" || $best_flop eq ""} {
        error "eco1: no clock leaf or scan flop for $name"
    }
    [$flop findITerm CLK] connect $best_leaf
    touch $best_leaf
    if {[$flop findITerm SI] eq "NULL"} {
        puts [format "eco1: %-50s clock %-28s off the chains" $name [$best_leaf getName]]
        continue
    }

    set next_si [$best_flop findITerm SI]
    set before  [$next_si getNet]
    [$flop findITerm SI] connect $before
    $next_si disconnect
    $next_si connect [find_net $qn]
    [$flop findITerm SE] connect [[$best_flop findITerm SE] getNet]
    touch $before
    touch [[$best_flop findITerm SE] getNet]
    puts [format "eco1: %-50s clock %-28s before %s" $name [$best_leaf getName] [$best_flop getName]]
}

# =============================================================================
# Loose ends
# =============================================================================

# A driver left without loads, such as a clock leaf buffer whose flops were
# all removed, is removed as well
set swept 1
while {$swept} {
    set swept 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset touched $name
            continue
        }
        set drivers {}
        set loads   0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
        if {$loads == 0} {
            foreach driver $drivers {
                if {[regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} {
                    error "eco1: flop [$driver getName] drives nothing"
                }
                remove_inst $driver
                set swept 1
            }
            odb::dbNet_destroy $net
            dict unset touched $name
        }
    }
}

# =============================================================================
# Chains
# =============================================================================

# The chain report has the stitch stage's columns, with each chain's domain
# taken from the start layout's report
set domains [dict create]
set source  [open $::env(START_CHAINS)]
gets $source
while {[gets $source line] >= 0} {
    if {[llength $line] >= 2} {
        dict set domains [lindex $line 0] [lindex $line 1]
    }
}
close $source

# Port and hold buffers and inverter pairs stand between a flop and the next
# scan input. Each load comes with the inverters passed on the way.
proc chain_loads {net {inverters 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set pin    [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || [string match scan_out_gate_* [$inst getName]]} {
            lappend loads [list $inst $inverters]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set passed [expr {$inverters + [string match INV* $master]}]
            lappend loads {*}[chain_loads [[$inst findITerm Y] getNet] $passed]
        }
    }
    return $loads
}

set report [open $stage/chains.rpt w]
puts $report [format "%-6s %-10s %7s %-60s %-60s %10s" chain domain length first last inversions]
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set net   [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    set inverters 0
    while 1 {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            error "eco1: chain $chain has [llength $loads] scan loads on [$net getName]"
        }
        lassign [lindex $loads 0] next passed
        incr inverters $passed
        if {[$next getName] eq "scan_out_gate_$chain"} {
            break
        }
        if {[string match scan_out_gate_* [$next getName]]} {
            error "eco1: chain $chain ends at [$next getName]"
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    set last [string map {\\ {}} [[lindex $flops end] getName]]
    if {[string match {*sync.stage1_q*} $last]} {
        error "eco1: chain $chain ends on the first synchronizer stage $last"
    }
    set length [llength $flops]
    puts $report [format "%-6d %-10s %7d %-60s %-60s %10d" $chain [dict get $domains $chain] $length \
        [string map {\\ {}} [[lindex $flops 0] getName]] $last [expr {$length + $inverters}]]
}
close $report

# =============================================================================
# Global route of the changed nets
# =============================================================================

set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net  [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental
global_connect

set record [open $stage/patch.rpt w]
puts $record [format "%-20s %8d" cells_added   [llength $added]]
puts $record [format "%-20s %8d" cells_removed [llength $removed_names]]
puts $record [format "%-20s %8d" nets_touched  $rerouted]
foreach name [lsort $removed_names] {
    puts $record "removed $name"
}
foreach inst $added {
    puts $record "added   [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
    puts $record "net     $name"
}
close $record

write_db  $stage/patch.odb
write_def $stage/patch.def
