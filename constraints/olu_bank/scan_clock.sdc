# SCAN CLOCK
# In the scan modes the clock pin carries the 100 MHz scan clock of the bank's stagger group.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
