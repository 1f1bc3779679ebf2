source constraints/goby_olu_1ghz/clocks.sdc
source constraints/common/drivers.sdc
source constraints/common/environment.sdc
source constraints/goby_olu_1ghz/ports.sdc

# SCAN ENABLE
# scan_en is left free, so that the flow repairs hold on the shift paths. The delay leaves it the 700 ps that it
# has in shift, after the tester's share and the scan clocks' uncertainty.
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max $top_scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
