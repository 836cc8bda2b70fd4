# =============================================================================
# lunette_dsk_crossings.sdc : bounds between the functional clocks
# =============================================================================

# The three functional clocks are asynchronous. Each path between two of them
# ends in a two-flop synchronizer or in held data that a synchronized request
# qualifies, so it is bounded to one line_clk period without clock latency and
# its hold check is dropped, since the clocks have no phase relation.
set crossing_bound 888.9

# -----------------------------------------------------------------------------
# line_clk and host_clk
# -----------------------------------------------------------------------------

# Gray write pointers, clear handshake, lock flags and lane numbers into host synchronizers
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks line_clk] -to [get_clocks host_clk]
set_false_path -hold                                 -from [get_clocks line_clk] -to [get_clocks host_clk]

# Gray read pointers and clear handshake into line synchronizers
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks line_clk]
set_false_path -hold                                 -from [get_clocks host_clk] -to [get_clocks line_clk]

# -----------------------------------------------------------------------------
# ring_clk and the fast clocks
# -----------------------------------------------------------------------------

# Configuration and snapshot requests with the held configuration they qualify
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks line_clk]
set_false_path -hold                                 -from [get_clocks ring_clk] -to [get_clocks line_clk]

# Acknowledges, reload request, lock status and held snapshot copies into the ring node
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks line_clk] -to [get_clocks ring_clk]
set_false_path -hold                                 -from [get_clocks line_clk] -to [get_clocks ring_clk]

# Configuration and snapshot requests with the held configuration they qualify
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks host_clk]
set_false_path -hold                                 -from [get_clocks ring_clk] -to [get_clocks host_clk]

# Acknowledges, reload request, read status and held snapshot copies into the ring node
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks ring_clk]
set_false_path -hold                                 -from [get_clocks host_clk] -to [get_clocks ring_clk]
