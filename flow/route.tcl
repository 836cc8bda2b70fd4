# =============================================================================
# route.tcl : antennas, detailed routing and fill
# =============================================================================

source flow/corners.tcl

read_db  $::env(GLOBAL_ROUTE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source   $platform/setRC.tcl

set block  [ord::get_db_block]
set stage  $::env(STAGE_DIR)
set design $::env(DESIGN)

# =============================================================================
# Global route and antennas
# =============================================================================

source flow/routing.tcl

global_route -congestion_report_file $stage/congestion.rpt

repair_antennas
check_antennas

# =============================================================================
# Detailed route
# =============================================================================

detailed_route \
    -output_drc            $stage/drc.rpt \
    -bottom_routing_layer  M2 \
    -top_routing_layer     M7 \
    -verbose               1

check_antennas

# =============================================================================
# Fill
# =============================================================================

# Each threshold voltage has its own implant, and a gap takes the filler of
# its neighbours' kind
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# The database and DEF are written before any extraction, which would drop
# the router's patches
write_db  $stage/$design.odb
write_def $stage/$design.def
