# Top limits, from the specification
kind = "block"
kit = "asap7"
cells = 28000                      # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # top share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power for the static drop
[power]
macro_mw = { fakeram_256x64 = 4.0, fakeram7_64x256 = 4.0, fakeram_256x128 = 6.0 }

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888889               # 1.125 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.555556               # 281.25 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 2.034505               # 491.52 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.010, 0.025]

# Scan shift on the clk_core pin, dividers bypassed
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.010, 0.025]

# Drivers and loads at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sample input
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.915]

# Switch select
[[timing.port]]
name = "sw_*"
modes = ["func"]
output_ns = [0.0, 0.815]

# Results, ready and alarm level
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Element time in a partition, from the line FIGURE element_cycles
[[goal]]
figure = "bench_element_cycles"
max = 16000

# Die at RTL freeze: four partition outlines, the capture pairs and the
# center column, with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 113200
