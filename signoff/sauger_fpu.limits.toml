# Sauger-FPU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the top's own 18,000-cell estimate

[timing]
max_delay_ns = 1.111           # bound on clock-domain crossings and asynchronous resets

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                # 400 MHz fabric clock, asynchronous to core_clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 0.610]        # register-file operands read late

[[timing.port]]
name = "iss_*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.500]       # ld_ready

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[power]
macro_mw.fakeregfile_64x64 = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_results_per_cycle"
min = 4.0                      # four pipes, one result each per cycle, sustained

[[goal]]
figure = "die_area_um2"
max = 62270.7                  # four tile columns, 3.888 um channels, 40.5 um spine: 425.520 x 146.340 um
