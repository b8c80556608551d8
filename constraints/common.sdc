# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.030 [get_ports {px_* blob_data* blob_valid}]

# The library's own fanout limit of 8 is held on every net, clock nets included, so repair aims at it too.
set_max_fanout 8 [current_design]

# On-chip variation, the same in every mode and corner
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CROSSINGS
# clk and ring_clk are asynchronous. Every path between them ends on a two-stage synchronizer or on data that the
# four-phase handshake holds stable until its request has been synchronized, so the setup relation of the two edges
# means nothing. Each path is held to one functional core period instead, in every mode, so the data settle before a
# synchronized level can select them, and hold has no edge to refer to.
set crossing_bound $functional_period
# Core to ring: data held by the handshake settle within one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: data held by the handshake settle within one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Core to ring: asynchronous edges have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: asynchronous edges have no hold relation
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
