# =============================================================================
# sram_clocks.tcl : SRAM clock pins off the trees and back on
# =============================================================================

# The SRAM clock pins leave their nets while the trees are built, so that the
# builder does not put the macros on a tree of their own, clocked early
proc detach_sram_clocks {block} {
    set detached {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
                lappend detached $iterm [$iterm getNet]
                $iterm disconnect
            }
        }
    }
    return $detached
}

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
proc attach_sram_clocks {block detached buffer_name} {
    set feeds {}
    foreach {iterm root} $detached {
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

    set pin_buffer [[ord::get_db] findMaster $buffer_name]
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
}
