create_clock -name clk_sys -period 13.333 [get_ports clk_sys]
