# =============================================================================
# eco2_scan.tcl : scan multiplexers of the reset flops, and their chains
# =============================================================================

read_db $::env(PATCH_DB)

set db     [ord::get_db]
set block  [ord::get_db_block]
set stage  $::env(STAGE_DIR)
set design $::env(DESIGN)
set prefix $::env(ECO_PREFIX)
set limit  $::env(CHAIN_LIMIT)

source flow/routing.tcl
source flow/eco2_chains.tcl

set mux_pattern ${prefix}scan_mux_*

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {first second} {
    lassign [centre_of $first] x1 y1
    lassign [centre_of $second] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
    }
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    touch $net
}

global_route -start_incremental

# =============================================================================
# Chains of the patched layout
# =============================================================================

set domains  [read_domains $::env(START_CHAINS)]
set chains   [trace_chains $block $mux_pattern]
set chain_of [dict create]
set lengths  [dict create]
set chain 0
foreach entry $chains {
    set flops [lindex $entry 0]
    foreach inst $flops {
        dict set chain_of $inst $chain
    }
    dict set lengths $chain [llength $flops]
    incr chain
}

# =============================================================================
# Flops off the chains
# =============================================================================

# The asynchronous reset flops have no scan pins. Each takes the domain of
# the chained flops on its own clock leaf, which the ECO leaves as it is.
set loose     {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^DFFASR} [[$inst getMaster] getName]] || [dict exists $chain_of $inst]} {
        continue
    }
    set found {}
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        set sink [$iterm getInst]
        if {[dict exists $chain_of $sink]} {
            lappend found [dict get $domains [dict get $chain_of $sink]]
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "eco2: [plain_name $inst] has clock domains {$found} on its leaf"
    }
    dict set domain_of $inst [lindex $found 0]
    lappend loose $inst
}
if {![llength $loose]} {
    error "eco2: no asynchronous reset flop is off the chains"
}
puts "eco2: [llength $loose] flops to put on the chains"

# =============================================================================
# Share of each chain
# =============================================================================

# The chains of a domain are filled from the shortest up to a common level,
# and whatever is left over goes one flop each to the chains at that level
# nearest the new flops. No chain is shortened, so a domain with one long
# chain stays as long as that chain.
set quota [dict create]
foreach domain [lsort -unique [dict values $domain_of]] {
    set flops  [lmap inst $loose {if {[dict get $domain_of $inst] ne $domain} continue; set inst}]
    set owned  [lmap chain [dict keys $domains] {if {[dict get $domains $chain] ne $domain} continue; set chain}]
    set total  [expr {[llength $flops] + [tcl::mathop::+ {*}[lmap chain $owned {dict get $lengths $chain}]]}]

    set level [tcl::mathfunc::min {*}[lmap chain $owned {dict get $lengths $chain}]]
    while {[tcl::mathop::+ {*}[lmap chain $owned {expr {max([dict get $lengths $chain], $level + 1)}}]] <= $total} {
        incr level
    }
    foreach chain $owned {
        dict set quota $chain [expr {max([dict get $lengths $chain], $level) - [dict get $lengths $chain]}]
    }
    set left [expr {$total - [tcl::mathop::+ {*}[lmap chain $owned {expr {max([dict get $lengths $chain], $level)}}]]}]

    set ranked {}
    foreach chain $owned {
        if {[dict get $lengths $chain] <= $level} {
            set nearest Inf
            foreach member [lindex $chains $chain 0] {
                foreach inst $flops {
                    set nearest [expr {min($nearest, [distance $member $inst])}]
                }
            }
            lappend ranked [list $chain $nearest]
        }
    }
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$left - 1}]] {
        dict incr quota [lindex $entry 0]
    }
    foreach chain $owned {
        if {[dict get $lengths $chain] + [dict get $quota $chain] > $limit} {
            error "eco2: chain $chain would hold [expr {[dict get $lengths $chain] + [dict get $quota $chain]}] flops"
        }
    }
}

# =============================================================================
# Flops to chains
# =============================================================================

# Closest pairs first, each chain up to its share
set pairs {}
foreach inst $loose {
    dict for {chain share} $quota {
        if {$share == 0 || [dict get $domains $chain] ne [dict get $domain_of $inst]} {
            continue
        }
        set nearest Inf
        foreach member [lindex $chains $chain 0] {
            set nearest [expr {min($nearest, [distance $member $inst])}]
        }
        lappend pairs [list $inst $chain $nearest]
    }
}
set members [dict create]
set placed  [dict create]
foreach pair [lsort -real -index 2 [lsort -dictionary -index 0 $pairs]] {
    lassign $pair inst chain
    set taken [expr {[dict exists $members $chain] ? [llength [dict get $members $chain]] : 0}]
    if {[dict exists $placed $inst] || $taken >= [dict get $quota $chain]} {
        continue
    }
    dict set placed $inst $chain
    dict lappend members $chain $inst
}
if {[dict size $placed] != [llength $loose]} {
    error "eco2: [expr {[llength $loose] - [dict size $placed]}] flops found no chain"
}

# =============================================================================
# Scan multiplexers
# =============================================================================

# The kit has no two-input multiplexer, so AO22 selects between the D net
# and the chain, with one inverter of scan_en for all of them
set mux_master [$db findMaster AO22x1_ASAP7_75t_R]
set inv_master [$db findMaster INVx2_ASAP7_75t_R]

set xs [lmap inst $loose {lindex [centre_of $inst] 0}]
set ys [lmap inst $loose {lindex [centre_of $inst] 1}]
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set nearest_scan ""
set nearest_distance Inf
dict for {inst chain} $chain_of {
    if {[$inst findITerm SE] eq "NULL"} {
        continue
    }
    lassign [centre_of $inst] x y
    set gap [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$gap < $nearest_distance} {
        set nearest_distance $gap
        set nearest_scan $inst
    }
}

set added    {}
set inverter [odb::dbInst_create $block $inv_master ${prefix}scan_en_inv]
set enable_n [odb::dbNet_create $block ${prefix}scan_en_n]
connect $inverter A [[$nearest_scan findITerm SE] getNet]
connect $inverter Y $enable_n
$inverter setLocation $centre_x $centre_y
lappend added $inverter

# Each chain takes its flops as one run ahead of the chain flop nearest to
# them, so no chain changes its end. The run is ordered backwards from that
# flop, each time to the nearest flop left.
set count 0
set stitched {}
foreach chain [lsort -integer [dict keys $members]] {
    set run    [dict get $members $chain]
    set anchor ""
    set best   Inf
    foreach member [lindex $chains $chain 0] {
        foreach inst $run {
            if {[distance $member $inst] < $best} {
                set best   [distance $member $inst]
                set anchor $member
            }
        }
    }

    set order {}
    set point $anchor
    while {[llength $run]} {
        set next [lindex [lsort -real -index 1 [lmap inst $run {list $inst [distance $inst $point]}]] 0 0]
        set order [linsert $order 0 $next]
        set run   [lsearch -all -inline -not -exact $run $next]
        set point $next
    }

    set anchor_si [$anchor findITerm SI]
    set net       [$anchor_si getNet]
    set enable    [[$anchor findITerm SE] getNet]
    foreach inst $order {
        incr count
        set mux  [odb::dbInst_create $block $mux_master ${prefix}scan_mux_$count]
        set d    [$inst findITerm D]
        set data [$d getNet]
        set out  [odb::dbNet_create $block ${prefix}scan_d_$count]
        touch $data
        $d disconnect
        connect $inst D  $out
        connect $mux  A1 $data
        connect $mux  A2 $enable_n
        connect $mux  B1 $net
        connect $mux  B2 $enable
        connect $mux  Y  $out
        lassign [centre_of $inst] x y
        $mux setLocation $x $y
        lappend added $mux
        lappend stitched [list $chain [plain_name $inst] [$mux getName]]
        set net [[$inst findITerm QN] getNet]
        touch $net
    }
    touch [$anchor_si getNet]
    $anchor_si disconnect
    connect $anchor SI $net
    puts [format "eco2: chain %2d takes %d flops ahead of %s" $chain [llength $order] [plain_name $anchor]]
}

# =============================================================================
# Placement
# =============================================================================

foreach inst $added {
    $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# =============================================================================
# Global route of the changed nets
# =============================================================================

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# =============================================================================
# Reports
# =============================================================================

write_chains $block $mux_pattern $domains $stage/chains.rpt

set record [open $stage/scan.rpt w]
puts $record [format "%-20s %8d" cells_added  [llength $added]]
puts $record [format "%-20s %8d" nets_touched [dict size $touched]]
foreach entry $stitched {
    lassign $entry chain flop mux
    puts $record [format "chain %-3d %-28s %s" $chain $mux $flop]
}
foreach inst $added {
    puts $record "added   [$inst getName] [[$inst getMaster] getName]"
}
foreach name [lsort [dict keys $touched]] {
    puts $record "net     $name"
}
close $record

write_db  $stage/scan.odb
write_def $stage/scan.def
