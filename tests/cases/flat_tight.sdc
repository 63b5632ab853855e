# the top's constraints with the core clock at 700 ps, which the layout cannot meet
source constraints/ldq_top.sdc
create_clock -name clk -period 700 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]
