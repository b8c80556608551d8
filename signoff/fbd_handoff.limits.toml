kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # ceiling: twice the 31,000-cell estimate

[timing]
max_delay_ns = 8.70                 # crossings and asynchronous inputs settle within one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# PORTS IN FUNCTIONAL MODE
[[timing.port]]
name = ["hi_*", "lo_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["px_*"]
modes = ["func"]
output_ns = [0.0, 4.3]
load_ff = 30

[[timing.port]]
name = ["blob_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
load_ff = 30

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# DRIVERS AND LOADS
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_row_cycles"         # FIGURE row_cycles of the workload run
max = 512

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 2021.76 x 1357.02 um, 1.5:1 core at 56% starting utilization
max = 2744000

[[goal]]
figure = "power_mw"                 # workload run at 8.70 ns: under fbd_eco's 42.73 mW, with the compact level's cheaper clock tree
max = 42.5
