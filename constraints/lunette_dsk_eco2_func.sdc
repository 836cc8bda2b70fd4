# =============================================================================
# lunette_dsk_eco2_func.sdc : release 1.2 functional mode constraints
# =============================================================================

# Unchanged from release 1.1. With test_mode at 0 each half of the FIFO clear
# takes its reset from its own synchronizer, as before.
source [file join [file dirname [info script]] lunette_dsk_func.sdc]
