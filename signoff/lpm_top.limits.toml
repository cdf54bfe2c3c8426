# Route lookup engine top level

kind = "block"
kit = "asap7"

# Planned size of the top's own logic, twice the estimate of 36,000 cells
cells = 72000

# Top share of the 3% static drop
[limits]
ir_drop_pct = 2.0

# M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.05 GHz at SS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to the core
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Pipelines 0-3 on the north edge
[[timing.port]]
name = ["lookup0_*", "lookup1_*", "lookup2_*", "lookup3_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Pipelines 4-7 on the south edge
[[timing.port]]
name = ["lookup4_*", "lookup5_*", "lookup6_*", "lookup7_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

# APB on the west edge
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports while shifting
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Neighbouring logic on every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained rate with evenly spread addresses and two line reads a lookup
[[goal]]
figure = "bench_lookups_per_cycle"
min = 2.5

# Two-line search without bank conflicts, port to port
[[goal]]
figure = "bench_two_line_latency_cycles"
max = 15

# Outline at RTL freeze, 892.242 x 662.04 um, about 4:3 with 12 um channels
[[goal]]
figure = "die_area_um2"
max = 590710
