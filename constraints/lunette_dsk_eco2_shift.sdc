# =============================================================================
# lunette_dsk_eco2_shift.sdc : release 1.2 scan shift mode constraints
# =============================================================================

source [file join [file dirname [info script]] lunette_dsk_shift.sdc]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# In test mode the reset pins of the FIFO clear follow line_rst_n and
# host_rst_n past both synchronizers. The tester holds both resets high
# through every shift ("Lunette-DSK interface", section 9), so they are held
# at 1 here and no reset arc is timed against scan_clk.
set_case_analysis 1 [get_ports {line_rst_n host_rst_n}]
