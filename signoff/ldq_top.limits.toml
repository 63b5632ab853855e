# Top level: distribution, picker, flush, training hand-off, APB registers and the load-result bus.
kind = "block"
kit = "asap7"
cells = 40000                  # twice the planned 20,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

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
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.027]

# port budgets, functional mode

[[timing.port]]
name = ["ldx*", "sta*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["dsp_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["fl_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["snp_*"]
modes = ["func"]
input_ns = [0.0, 0.495]

[[timing.port]]
name = ["lrb_in_*", "lrb_out_*"]
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.450]        # any other synchronous port: half the core period
output_ns = [0.0, 0.450]

# port budgets, scan shift mode

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]          # half the shift period
output_ns = [0.0, 5.0]

# drivers and loads

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput

[[goal]]
figure = "bench_fetch_group_rate"
min = 1.0

[[goal]]
figure = "bench_mem_ops_per_cycle"
min = 6.0

# outline at the planned utilization

[[goal]]
figure = "die_area_um2"
max = 98000.0
