# clk_mesh at 1000 ps in shift mode, a zero dropped from the shift period, read after the mode's own constraints
create_clock -name clk_mesh -period 1000 [get_ports clk_mesh]
