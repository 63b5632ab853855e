create_clock -name clk -period 900.9 [get_ports clk]
