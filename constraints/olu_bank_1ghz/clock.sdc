source constraints/grade_1ghz/budgets.sdc

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $core_hold_uncertainty [get_clocks clk]
