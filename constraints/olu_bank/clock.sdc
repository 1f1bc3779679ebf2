# CORE CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33.3 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
