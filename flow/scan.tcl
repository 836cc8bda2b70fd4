# =============================================================================
# scan.tcl : functional flops become scan flops
# =============================================================================

source flow/setup.tcl
source flow/units.tcl

read_db  $::env(FLOORPLAN_DB)
read_sdc $::env(SDC_FILE)

set db      [ord::get_db]
set block   [ord::get_db_block]
set stage   $::env(STAGE_DIR)

# Scan flop and enable
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFHx1 stores the complement of D on QN, as DFFHQN does, so D and QN keep
# their nets. Only its scan input inverts, which the chains allow for. The
# clock controllers' own flops stay plain, since they run on the raw PLL clocks.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFFHQN* $master]} {
        continue
    }
    set name [$inst getName]
    if {[unit_of $name] eq "clock"} {
        incr kept
        continue
    }
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set region [$inst getRegion]
    $inst rename $name.unscanned

    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    if {$region ne "NULL"} {
        $region addInst $flop
    }
    odb::dbInst_destroy $inst
    incr swapped
}

# Every register outside the clock controllers must now be a scan flop
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master] && [unit_of [$inst getName]] ne "clock"} {
        error "[$inst getName] ($master) has no scan flop"
    }
}

global_connect

# Swap record
set record [open $stage/scan.rpt w]
puts $record [format "%-20s %8d" scan_flops      $swapped]
puts $record [format "%-20s %8d" controller_flops $kept]
close $record

write_db  $stage/$::env(DESIGN).odb
write_def $stage/$::env(DESIGN).def
