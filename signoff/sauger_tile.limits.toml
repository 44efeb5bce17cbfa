# Sauger-FPU lane tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                  # ceiling: twice the 24,000-cell estimate

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 5197.1                   # outline at 62% starting utilization: 102.384 x 50.760 um
