source $::env(BANK_FLOW_DIR)/post_cts.tcl

# POWER RECOVERY
# The grade's power may rise only with the clock, so leakage and drive strength are given back where a path keeps
# more slack than a metal-only fix through an x1 spare needs.
repair_timing -recover_power 100 -setup_margin $::env(GRADE_RECOVER_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
