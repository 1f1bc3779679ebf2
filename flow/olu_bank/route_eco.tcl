# SETUP GOAL ON EXTRACTED WIRES
# The flow's repairs aim at zero slack, which leaves some paths from the ports
# a few picoseconds under the partition's setup goal once routed. Their cells
# go to a faster threshold voltage here. Both flavours share footprint and pins,
# so the routing stays as it is.
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
repair_timing -setup -sequence vt_swap -setup_margin $::env(BANK_SETUP_GOAL_PS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
