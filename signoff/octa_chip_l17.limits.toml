# OCT angiography decorrelation processor, whole chip: the wide-capture derivative at 17 lags
# The low-power 133 MHz grade's function with LAGS 17 (capture range plus or minus 8 pixels), in
# an outline of its own at 52% utilization; pinout, clocks, port budgets and the power bound as before.
# slow corner 1.08 V 125 C for setup, hold at the slow and fast corners (the kit's defaults)

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 31,000 cells, which the requirements give for 17 lags
cells = 62000

[limits]
# 2% of 1.2 V per rail at 1.25 times the workload's power; static drop scales with current
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"

[decks]
density = true

# clocks, functional and BIST modes: core 133.3 MHz, setup uncertainty 3% of each period
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "link_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# scan shift and capture, every register on core_clk at 20 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# sample link
[[timing.port]]
name = ["link_data*", "link_valid", "link_start"]
modes = ["func", "bist"]
input_ns = [2.0, 13.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["link_stall"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
load_ff = 5000

# map port, on the link clock
[[timing.port]]
name = ["map_data*", "map_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
load_ff = 5000

# control ring
[[timing.port]]
name = ["ring_sel", "ring_in"]
modes = ["func", "bist"]
input_ns = [0.0, 40.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["ring_out"]
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
load_ff = 5000

# scan shift and capture: chains in on link_data[3:0], out on map_data[3:0]
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 5000

# clock, reset and test pins in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

# throughput: one repeat pair registered and decorrelated
[[goal]]
figure = "bench_max_repeat_cycles"
max = 3300

# full-rate workload: the link is never stalled after the first A-line
[[goal]]
figure = "bench_stall_cycles"
max = 0

# power of the full-rate workload at the typical corner: the low-power grade's bound
[[goal]]
figure = "power_mw"
max = 30.5
