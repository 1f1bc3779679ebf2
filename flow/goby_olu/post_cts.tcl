source [file join [file dirname [info script]] clock_pad.tcl]

# PORT BUDGETS AGAINST THE BUILT TREE
# The flow's constraints are read again, so that the port delays count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_flow_constraints

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::clock_report_stage 4_cts
source [file join [file dirname [info script]] clock_report.tcl]
