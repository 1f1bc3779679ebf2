source constraints/olu_bank_1ghz/clock.sdc
source constraints/olu_bank/boundary.sdc

# SCAN ENABLE
# scan_en is left free, so that its arcs stay in the timing views and the flow repairs hold on the shift paths.
set bank_clock [at_mean_arrival clk]
set_input_delay {*}$bank_clock -max $bank_scan_enable_delay [get_ports scan_en]
set_input_delay {*}$bank_clock -min 0 [get_ports scan_en]
