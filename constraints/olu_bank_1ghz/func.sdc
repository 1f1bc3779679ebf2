source constraints/olu_bank_1ghz/clock.sdc

# CASE ANALYSIS
# scan_en is low in functional operation, so the scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

source constraints/common/drivers.sdc
source constraints/olu_bank/boundary.sdc
