# Channel partition limits, from the specification
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 cells

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.888889               # 1.125 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.777778               # 562.5 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.555556               # 281.25 MHz
uncertainty_ns = [0.010, 0.025]

# Scan shift on the clk_core pin, dividers bypassed
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz
uncertainty_ns = [0.010, 0.025]

# Element time in the partition, from the line FIGURE element_cycles
[[goal]]
figure = "bench_element_cycles"
max = 16000

# Outline at RTL freeze: the frozen cell area at 58% utilization and 3:2,
# 102.4 x 153.9 um of core inside the die margins
[[goal]]
figure = "die_area_um2"
max = 16400
