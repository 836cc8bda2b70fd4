# =============================================================================
# units.tcl : floorplan unit of each instance, by name
# =============================================================================

# Names arrive flat, with the hierarchy as a prefix such as u_lane[3].
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^u_(line|host)_occ[./]} $name]} {
        return clock
    }
    if {[regexp {^u_lane\[(\d+)\][./]} $name -> lane]} {
        return lane$lane
    }
    if {[regexp {^u_fifo\[(\d+)\][./]} $name -> lane]} {
        return fifo$lane
    }
    if {[regexp {^u_crossbar[./]} $name]} {
        return crossbar
    }
    if {[regexp {^u_(fifo_clear|deskew|arm|ring)} $name]} {
        return centre
    }
    return top
}
