# SCAN CLOCK
create_clock -name scan_clk0 -period 10000 -waveform {0 5000} [get_ports scan_clk0]

# CASE ANALYSIS
# scan_en is low through capture, so every group clock mux passes scan_clk0 and the scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# The other scan clocks have no path in capture, because scan_en low closes their group mux inputs.
# Holding them at 0 keeps them out of the port checks.
set_case_analysis 0 [get_ports {scan_clk1 scan_clk2 scan_clk3}]

source constraints/goby_olu/tester.sdc

# SCAN PORTS
set chain_clock [at_mean_arrival scan_clk0]
set_input_delay {*}$chain_clock -max 2000 [get_ports scan_in*]
set_input_delay {*}$chain_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$chain_clock -max 2000 [get_ports scan_out*]
set_output_delay {*}$chain_clock -min 0 [get_ports scan_out*]
