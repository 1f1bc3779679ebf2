# PORT LOADS
set_load 5 [all_outputs]

# SLEW LIMIT
# Every net is held to the 227 ps of the SRAM pins, the lowest limit in the unit's Liberty.
set_max_transition 227 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
