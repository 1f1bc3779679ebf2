# SCAN CLOCK UNCERTAINTY
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK SELECTION
# scan_mode is high in shift and capture, so the group clock muxes and the AXI clock mux pass the scan clocks.
set_case_analysis 1 [get_ports scan_mode]
# clk has no path in the scan modes, because it reaches only clock mux inputs that scan_mode closes.
# Holding it at 0 keeps it out of the port checks.
set_case_analysis 0 [get_ports clk]

source constraints/common/drivers.sdc
source constraints/common/environment.sdc

# FUNCTIONAL PORTS
# The tester drives and strobes them 2 ns from scan_clk0, which clocks the top's own registers in both scan modes.
source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival scan_clk0]
set tester_inputs [get_ports -filter "direction == input" {rst_n frag_* rel_* launch_* s_axi_*}]
set tester_outputs [get_ports -filter "direction == output" {frag_* rel_* launch_* s_axi_* axi_clk_out}]
set_input_delay {*}$tester_clock -max 2000 $tester_inputs
set_input_delay {*}$tester_clock -min 0 $tester_inputs
set_output_delay {*}$tester_clock -max 2000 $tester_outputs
set_output_delay {*}$tester_clock -min 0 $tester_outputs
