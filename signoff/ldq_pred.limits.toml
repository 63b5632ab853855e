# Predictor partition: one instance at ldq_top.
kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 cells

[limits]
ir_drop_pct = 1.5              # the predictor's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram7_256x32 = 1.5

[timing]
max_slew_ns = 0.090            # data-net max transition, base revision

# clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9009             # 1.11 GHz

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.027]

# outline at the planned utilization

[[goal]]
figure = "die_area_um2"
max = 18300.0
