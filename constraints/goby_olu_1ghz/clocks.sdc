source constraints/grade_1ghz/budgets.sdc

# CLOCK SELECTION
# scan_mode is low in functional operation, so the group clock muxes and the AXI clock mux pass the core clock.
set_case_analysis 0 [get_ports scan_mode]
# The scan clocks have no path here, because they reach only clock mux inputs that scan_mode closes.
# Holding them at 0 keeps them out of the port checks.
set_case_analysis 0 [get_ports {scan_clk0 scan_clk1 scan_clk2 scan_clk3}]

# CORE CLOCK
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $core_hold_uncertainty [get_clocks clk]

# AXI CLOCK
set axi_mux_output [get_pins u_clock_reset.u_axi_mux.u_and_or/Y]
# Defined on the AXI clock mux behind the divider, because the tree builder fails on a generated clock at a register output.
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk -divide_by 2 $axi_mux_output
# The AXI master runs on this forwarded copy of axi_clk.
create_generated_clock -name axi_clk_out -source $axi_mux_output -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]
set_clock_uncertainty -setup $axi_setup_uncertainty [get_clocks {axi_clk axi_clk_out}]
set_clock_uncertainty -hold $core_hold_uncertainty [get_clocks {axi_clk axi_clk_out}]
