# CASE ANALYSIS
# scan_en is low in functional operation, so the scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/goby_olu_1ghz/clocks.sdc
source constraints/common/drivers.sdc
source constraints/common/environment.sdc
source constraints/goby_olu_1ghz/ports.sdc
