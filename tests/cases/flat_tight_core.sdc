# clk_core at 400 ps in place of 666.6 ps, read after the real constraints.
create_clock -name clk_core -period 400 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
