create_clock -name clk_sys -period 40.0 [get_ports clk_sys]
