# =============================================================================
# clock_trial.tcl : trial clock trees for the insertion delay record
# =============================================================================

source flow/setup.tcl

read_db  $::env(PLACE_DB)
read_sdc $::env(SDC_FILE)
source   $platform/setRC.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set stage  $::env(STAGE_DIR)
set design $::env(DESIGN)

set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires run on M5, whose resistance is under half the platform's
# default clock estimate
set_wire_rc -clock -layer M5

# =============================================================================
# Trees
# =============================================================================

# The SRAM clock pins leave their nets while the trees are built, so that the
# builder does not put the macros on a tree of their own, clocked early
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm [$iterm getNet]
            $iterm disconnect
        }
    }
}

# Both fast trees are built in SLVT, since RVT levels below the trunk would
# take the farthest line sink past the insertion delay limit
clock_tree_synthesis \
    -root_buf  BUFx16f_ASAP7_75t_SL \
    -buf_list  {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Leaf nets below a clock net
proc leaf_nets {net} {
    set leaves {}
    set found  0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$output getNet]]
                    set found 1
                }
            }
        }
    }
    if {!$found} {
        return [list $net]
    }
    return $leaves
}

# The SRAM clock pins sit at the outer end of each macro, away from its FIFO
# strip, so each gets a buffer of its own beside the pin. The buffer is fed one
# level above the nearest leaf, because the long wire to it and the buffer
# itself take about one level's delay.
set feeds {}
foreach {iterm root} $macro_clocks {
    lassign [$iterm getAvgXY] ok x y
    set best     ""
    set distance inf
    foreach net [leaf_nets $root] {
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [[$driver getInst] getLocation] dx dy
                set length [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$length < $distance} {
                    set distance $length
                    set best     $net
                }
            }
        }
    }
    foreach driver [$best getITerms] {
        if {[$driver isOutputSignal]} {
            set best [[[$driver getInst] findITerm A] getNet]
        }
    }
    lappend feeds $iterm $best $x $y
}

set pin_buffer [$db findMaster BUFx4_ASAP7_75t_SL]
set index 0
foreach {iterm leaf x y} $feeds {
    set buffer [odb::dbInst_create $block $pin_buffer clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$x - 2 * [$pin_buffer getWidth]}] $y
    $buffer setPlacementStatus PLACED
    incr index
}

global_connect
detailed_placement
check_placement

# =============================================================================
# Reports
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_latency -digits 1                                        > $stage/latency.rpt
report_clock_skew -digits 1                                           > $stage/skew.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 -format end > $stage/slack.rpt

set slvt  0
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set record [open $stage/cells.rpt w]
puts $record [format "%-20s %8d" instances $total]
puts $record [format "%-20s %8d" slvt      $slvt]
puts $record [format "%-20s %8.2f" slvt_pct [expr {100.0 * $slvt / $total}]]
close $record

write_db  $stage/$design.odb
write_def $stage/$design.def
