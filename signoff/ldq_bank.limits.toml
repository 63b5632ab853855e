# Load-queue bank partition: four instances at ldq_top.
kind = "block"
kit = "asap7"
cells = 112000                 # twice the planned 56,000 cells of one bank

[limits]
ir_drop_pct = 1.5              # the bank's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 0.6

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
max = 14000.0
