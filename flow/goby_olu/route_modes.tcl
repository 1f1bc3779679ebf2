source [file join [file dirname [info script]] scan_modes.tcl]

# The stage's own repair call takes the project's hold options too.
if { [info commands flow_repair_timing_helper] eq "" } {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper { args } {
    flow_repair_timing_helper {*}$args {*}$::env(TOP_HOLD_REPAIR_ARGS)
  }
}

# The stage's repair after global routing sees the scan modes too.
set ::clock_tree_built 1
read_scan_modes
