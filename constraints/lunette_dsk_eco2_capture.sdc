# =============================================================================
# lunette_dsk_eco2_capture.sdc : release 1.2 at-speed capture mode constraints
# =============================================================================

source [file join [file dirname [info script]] lunette_dsk_capture.sdc]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# In test mode both halves of the FIFO clear take line_rst_n AND host_rst_n on
# their reset pins, past the synchronizers. Each port therefore also counts
# from the other fast clock, so that recovery and removal at every reset pin
# are timed against its own clock from both ports. Without it the crossing
# bounds would cover the far side's paths and time no removal there.
#
# The delay from the other clock is 0 ps. A pattern changes a reset only before
# the trigger edge, more than three PLL periods ahead of the first capture
# pulse, and holds it through both pulses, so a change one period ahead of a
# pulse is still pessimistic. The 400 ps budget failed the crossing bound from
# the other clock at that clock's synchronous resets, because the bound also
# counts the latency at the reference pin.
set_input_delay  {*}$host_arrival -max 0.0 -add_delay [get_ports line_rst_n]
set_input_delay  {*}$host_arrival -min 0.0 -add_delay [get_ports line_rst_n]
set_input_delay  {*}$line_arrival -max 0.0 -add_delay [get_ports host_rst_n]
set_input_delay  {*}$line_arrival -min 0.0 -add_delay [get_ports host_rst_n]
