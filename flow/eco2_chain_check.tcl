# =============================================================================
# eco2_chain_check.tcl : chain report traced on a final layout
# =============================================================================

read_db $::env(FINAL_DB)

source flow/eco2_chains.tcl

write_chains [ord::get_db_block] $::env(ECO_PREFIX)scan_mux_* [read_domains $::env(START_CHAINS)] $::env(REPORT)
