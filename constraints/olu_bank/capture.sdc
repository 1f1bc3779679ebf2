source constraints/olu_bank/scan_clock.sdc

# CASE ANALYSIS
# scan_en is low through capture, so the scan flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/common/drivers.sdc
source constraints/olu_bank/boundary.sdc
