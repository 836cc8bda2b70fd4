# =============================================================================
# eco2_setup.tcl : setup repair of the patch before detailed route
# =============================================================================

source flow/corners.tcl

read_db  $::env(SCAN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source   $platform/setRC.tcl

set db     [ord::get_db]
set block  [ord::get_db_block]
set stage  $::env(STAGE_DIR)
set design $::env(DESIGN)
set prefix $::env(ECO_PREFIX)

source flow/routing.tcl
source flow/reports.tcl

global_route -start_incremental
estimate_parasitics -placement
write_slack_table $stage/slack_scan.rpt

# =============================================================================
# Taps ahead of hold buffers
# =============================================================================

# The cone copy takes the nearest net of the right value, which can be the
# output of a hold buffer of the start layout. The patch reads the buffer's
# input instead, because the delay was added for another endpoint and here
# it lies on the reset inputs' recovery path. A buffer whose loads would all
# move is passed by, so that none is left without a load.
set touched [dict create]
set tapped  0
foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        while 1 {
            set driver ""
            foreach pin [$net getITerms] {
                if {[$pin isOutputSignal]} {
                    set driver [$pin getInst]
                }
            }
            if {$driver eq "" || ![regexp {hold\d+$} [$driver getName]] || ![regexp {^BUF} [[$driver getMaster] getName]]} {
                break
            }
            set others 0
            foreach pin [$net getITerms] {
                if {![$pin isOutputSignal] && ![string match $prefix* [[$pin getInst] getName]]} {
                    incr others
                }
            }
            if {!$others} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net ne [$iterm getNet]} {
            dict set touched [[$iterm getNet] getName] [$iterm getNet]
            dict set touched [$net getName] $net
            $iterm disconnect
            $iterm connect $net
            incr tapped
        }
    }
}
puts "eco2: $tapped pins moved ahead of hold buffers"

# =============================================================================
# Port loads behind the input buffers
# =============================================================================

# A patch cell that reads an input port directly takes the output of the
# buffer that the start layout has on that port instead, so that every port
# still meets a buffer before any logic
set behind 0
foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set inputs [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]
        if {![llength $inputs]} {
            continue
        }
        set buffered ""
        foreach pin [$net getITerms] {
            set load [$pin getInst]
            if {![string match $prefix* [$load getName]] && [regexp {^BUF} [[$load getMaster] getName]]} {
                set buffered [[$load findITerm Y] getNet]
            }
        }
        if {$buffered eq ""} {
            error "eco2: port net [$net getName] has no input buffer for [$inst getName]"
        }
        dict set touched [$net getName] $net
        dict set touched [$buffered getName] $buffered
        $iterm disconnect
        $iterm connect $buffered
        incr behind
    }
}
puts "eco2: $behind pins moved behind input buffers"

# =============================================================================
# Setup repair
# =============================================================================

# Only the patch may change: its cells and their nets other than clocks.
# Port nets are held as well, since each also feeds the block's own buffer
# tree of that input, and a buffer there would delay every path of the port.
set masters [dict create]
set nets    [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
    dict set nets [$net getName] 1
}

set patch_nets [dict create]
foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set clock 0
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "CLK"} {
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
    if {![string match $prefix* [$inst getName]] && ![$inst isDoNotTouch]} {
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
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match $prefix* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

estimate_parasitics -placement
repair_timing -setup

foreach object $held {
    $object setDoNotTouch 0
}

# New cells and nets take the prefix, as the route stage expects
set repaired {}
set changes  {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        $inst rename $prefix$name
        lappend repaired $inst
        lappend changes [list added [$inst getName] $master]
    } elseif {[dict get $masters $name] ne $master} {
        lappend repaired $inst
        lappend changes [list resized $name "[dict get $masters $name] $master"]
    }
}
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]]} {
        $net rename $prefix[$net getName]
    }
}
puts "eco2: setup repair changed [llength $repaired] cells"

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# =============================================================================
# Global route of the changed nets
# =============================================================================

foreach inst $repaired {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect

estimate_parasitics -placement
write_slack_table $stage/slack_setup.rpt

set record [open $stage/setup.rpt w]
puts $record [format "%-20s %8d" pins_tapped   $tapped]
puts $record [format "%-20s %8d" pins_buffered $behind]
puts $record [format "%-20s %8d" cells_changed [llength $repaired]]
puts $record [format "%-20s %8d" nets_touched  [dict size $touched]]
foreach change $changes {
    puts $record [join $change " "]
}
close $record

write_db  $stage/setup.odb
write_def $stage/setup.def
