source [file join [file dirname [info script]] clock_pad.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]

source [file join [file dirname [info script]] scan_modes.tcl]

# PORT BUDGETS AGAINST THE BUILT TREE
# The flow's constraints are read again, so that the port delays count from the
# registers' mean clock arrival, and the scan modes join them.
set ::clock_tree_built 1
read_scan_modes
report_mode_slack 4_cts_before_repair

# TIMING REPAIR
repair_timing_helper {*}$::env(TOP_HOLD_REPAIR_ARGS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_mode_slack 4_cts

set ::clock_report_stage 4_cts
source [file join [file dirname [info script]] clock_report.tcl]
