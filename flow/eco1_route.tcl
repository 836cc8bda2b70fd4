# =============================================================================
# eco1_route.tcl : routing, repair and fill of the patched block
# =============================================================================

source flow/corners.tcl
source flow/reports.tcl

read_db  $::env(PATCH_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source   $platform/setRC.tcl

set block  [ord::get_db_block]
set stage  $::env(STAGE_DIR)
set design $::env(DESIGN)
set prefix $::env(ECO_PREFIX)

source flow/routing.tcl

proc route_changed {report} {
    detailed_route \
        -output_drc            $report \
        -bottom_routing_layer  M2 \
        -top_routing_layer     M7 \
        -verbose               1
}

# =============================================================================
# Detailed route of the patch
# =============================================================================

route_changed $stage/drc_patch.rpt

# =============================================================================
# Extracted timing
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage/patch.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage/patch.spef
}

write_slack_table $stage/slack_patch.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical_patch.rpt

# =============================================================================
# Repair
# =============================================================================

# Hold is repaired to 8 ps, as in the release flow, so that 6 ps remain at
# sign-off, whose extraction reads a few ps from the flow's. Cells of the start
# layout stay where they are, and only repair buffers, resized cells and the
# patch may move.
set hold_margin 8.0

set masters [dict create]
set nets    [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
    dict set nets [$net getName] 1
}

# Repair may only work on the patch: its cells, the flops that it added or
# rewired, and their nets other than clocks. Everything else is held, because
# repair otherwise pads endpoints all over the block that already meet hold.
source $::env(CONES_TCL)
set patch [dict create]
foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
        dict set patch [$inst getName] 1
    }
}

# The patch data name registers as the netlist does, and the database keeps
# their brackets escaped, so each name is taken from the database
foreach register $eco_registers {
    dict set patch [[$block findInst [lindex $register 0]] getName] 1
}
foreach pair $eco_renamed {
    dict set patch [[$block findInst [lindex $pair 1]] getName] 1
}
foreach reconnect $eco_reconnects {
    dict set patch [[$block findInst [lindex $reconnect 0]] getName] 1
}

set patch_nets [dict create]
dict for {name _} $patch {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set clock 0
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "CLK" || [$pin getSigType] eq "CLOCK"} {
                set clock 1
            }
        }
        if {!$clock} {
            dict set patch_nets [$net getName] 1
        }
    }
}

set held {}
foreach inst [$block getInsts] {
    if {![dict exists $patch [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "eco1: repair may change [dict size $patch] cells and [dict size $patch_nets] nets"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match $prefix* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $hold_margin
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach object $held {
    $object setDoNotTouch 0
}

# Repair names its cells and nets in its own way, and the patch prefix goes in
# front, so that every cell and net that the change brings shares it
set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        if {![string match $prefix* $name]} {
            $inst rename $prefix$name
        }
        lappend repaired $inst
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend repaired $inst
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets $name] && ![string match $prefix* $name]} {
        $net rename $prefix$name
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repaired $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set rerouted [dict create]
foreach inst $repaired {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            dict set rerouted [$net getName] $net
        }
    }
}
dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco1: repair changed [llength $repaired] cells on [dict size $rerouted] nets"

if {[llength $repaired] > 0} {
    route_changed $stage/drc_repair.rpt
} else {
    close [open $stage/drc_repair.rpt w]
}

# =============================================================================
# Antennas
# =============================================================================

# The rerouted nets can break the antenna rules again, so repair and route
# repeat until none is left, three times at most
set antenna_rounds 0
while {[set violations [check_antennas]] > 0} {
    if {[incr antenna_rounds] > 3} {
        error "eco1: $violations antenna violations left after three rounds"
    }
    global_route -start_incremental
    repair_antennas
    global_route -end_incremental
    route_changed $stage/drc_antenna_$antenna_rounds.rpt
}

# =============================================================================
# Fill
# =============================================================================

# Fillers of the start layout come back under their own names wherever no
# new cell stands, and only the gaps beside the new cells get new fill
source $::env(FILLERS_TCL)
set db      [ord::get_db]
set covered [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $prefix* $name] || [dict exists $patch $name]} {
        set box [$inst getBBox]
        dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set restored 0
foreach filler $eco_fillers {
    lassign $filler name master x y orient
    set width [[$db findMaster $master] getWidth]
    set free  1
    if {[dict exists $covered $y]} {
        foreach span [dict get $covered $y] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set free 0
                break
            }
        }
    }
    if {$free} {
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
}
puts "eco1: [llength $eco_fillers] fillers recorded, $restored put back"

filler_placement -prefix ${prefix}FILLER_ {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

foreach report [glob -nocomplain $stage/drc_*.rpt] {
    if {[file size $report] > 0} {
        error "eco1: router violations in $report"
    }
}

# Written before the extraction below, which drops the router's patches
write_db  $stage/$design.odb
write_def $stage/$design.def

# =============================================================================
# Reports
# =============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage/route.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage/route.spef
}

write_slack_table $stage/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.rpt
