# =============================================================================
# place.tcl : timing-driven global placement and buffering
# =============================================================================

source flow/setup.tcl

read_db  $::env(SCAN_DB)
read_sdc $::env(SDC_FILE)
source   $platform/setRC.tcl

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set stage  $::env(STAGE_DIR)
set design $::env(DESIGN)

# M8 and M9 belong to the top's power grid
set_routing_layers -signal M2-M7 -clock M4-M7

# =============================================================================
# Placement
# =============================================================================

# Regions were sized at the starting utilization, so the target density leaves
# each of them room for the buffers and resizing still to come. The placer
# adds no buffers while the regions stand, since a new buffer joins no region
# and every region is closed to cells outside it.
global_placement -timing_driven -density 0.65 -keep_resize_below_overflow 0

# Each lane's clock gates are legalized inside the lane's region and held
# there while the rest of the block is repaired and improved. Left free, a
# gate follows its shared scan enable net out of the lane's band.
detailed_placement
set lane_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_lane\[} [string map {\\ {}} [$inst getName]]]} {
        $inst setPlacementStatus FIRM
        lappend lane_gates $inst
    }
}

# With the units in place the regions are dropped, so that repair buffers
# stand beside the cells that they serve
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
check_placement

foreach inst $lane_gates {
    $inst setPlacementStatus PLACED
}

# Repair moves registers away from a held gate, so each correlator gate goes
# to the nearest point of the box around its registers and is legalized there
set moved 0
foreach inst $lane_gates {
    if {![regexp {u_correlator} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net == "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] == $inst} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] == 0} {
        continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set cx  [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy  [expr {([$box yMin] + [$box yMax]) / 2}]
    set nx  [expr {min(max($cx, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set ny  [expr {min(max($cy, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    if {$nx != $cx || $ny != $cy} {
        $inst setLocation [expr {$x + $nx - $cx}] [expr {$y + $ny - $cy}]
        incr moved
    }
}
puts "correlator gates moved to their registers: $moved"
detailed_placement

# Where the rows next to its registers are full, legalization can put a gate
# that sits near a band's edge outside its lane's band. Such a gate is held in
# the nearest row wholly inside its band, at the nearest site to where it
# was, and the cells around it are legalized again.
set core   [$block getCoreArea]
set band_h [expr {double([$core yMax] - [$core yMin]) / 8}]
set held   {}
foreach inst $lane_gates {
    regexp {^u_lane\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> lane
    set low  [expr {[$core yMin] + $lane * $band_h}]
    set high [expr {$low + $band_h}]
    set box  [$inst getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high} {
        continue
    }
    set height [expr {[$box yMax] - [$box yMin]}]
    set x      [$box xMin]
    set best   ""
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        set y      [$bounds yMin]
        if {$y < $low || $y + $height > $high || $x < [$bounds xMin] || $x + [$box getDX] > [$bounds xMax]} {
            continue
        }
        set distance [expr {abs($y - [$box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        error "no row inside lane $lane's band for [$inst getName]"
    }
    set row    [lindex $best 1]
    set site   [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$origin + round(double($x - $origin) / $site) * $site}] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend held $inst
}
puts "lane gates held inside their bands: [llength $held]"
if {[llength $held] > 0} {
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
check_placement

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement

set report [open $stage/slack.rpt w]
puts $report [format "%-10s %10s %12s %8s" clock wns_ps tns_ps failing]
foreach clock [all_clocks] {
    set name   [get_name $clock]
    set paths  [find_timing_paths -path_delay max -to $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
    set worst  [get_property [lindex [find_timing_paths -path_delay max -to $clock -sort_by_slack] 0] slack]
    set total  0.0
    foreach path $paths {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts $report [format "%-10s %10.1f %12.1f %8d" $name $worst $total [llength $paths]]
}
close $report

report_checks -path_delay max -group_path_count 10 -format end    > $stage/endpoints.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $stage/paths.rpt
report_design_area                                                > $stage/area.rpt

# Flow settings that the floorplan check holds to the targets
set settings [open $stage/$design.settings w]
puts $settings "signal_min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]"
puts $settings "signal_max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]"
close $settings

write_db  $stage/$design.odb
write_def $stage/$design.def
