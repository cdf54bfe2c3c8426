# Lookup slice, hardened once and placed eight times

kind = "block"
kit = "asap7"

# Planned size, twice the estimate of 33,000 cells
cells = 66000

# Slice share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Each SRAM at full read rate
[power]
macro_mw.fakeram_256x128 = 2.5

# Core clock, 1.05 GHz at SS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze, 208.008 x 254.88 um for 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 53020
