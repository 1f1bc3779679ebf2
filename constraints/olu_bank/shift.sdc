source constraints/olu_bank/scan_clock.sdc
source constraints/common/drivers.sdc
source constraints/olu_bank/boundary.sdc

# SCAN ENABLE
# scan_en settles at the top's pin 250 ps after the fall of scan_clk3 (8750 ps) and must reach the registers
# before the next edge of group 0 (10000 ps). The 700 ps left after uncertainty are split evenly with the top,
# not 65/35 as at the other ports, because the bank's clock gates are clocked about 100 ps ahead of its registers.
set bank_clock [at_mean_arrival clk]
set_input_delay {*}$bank_clock -max 9350 [get_ports scan_en]
set_input_delay {*}$bank_clock -min 0 [get_ports scan_en]
