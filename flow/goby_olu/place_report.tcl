# PLACED TIMING
# Clocks stay ideal until the tree is built. Derates and uncertainty come from the SDC.
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

set partition_inputs {}
set partition_outputs {}
set partition_clocks {}
foreach inst [get_cells -quiet *] {
  if { [get_property $inst ref_name] != "olu_bank" } {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    set name [get_property $pin lib_pin_name]
    if { $name == "clk" } {
      lappend partition_clocks $pin
    } elseif { [get_property $pin direction] == "input" } {
      lappend partition_inputs $pin
    } elseif { [get_property $pin direction] == "output" } {
      lappend partition_outputs $pin
    }
  }
}
if { $partition_inputs == {} || $partition_outputs == {} } {
  error "no olu_bank pins found"
}

# Paths that end at a partition input or start behind a partition output are timed
# against the partition's budget view, so they are reported apart.
group_path -name into_partitions -to $partition_inputs
group_path -name from_partitions -from $partition_clocks

puts "PLACED TIMING"
report_worst_slack -max -digits 1
report_tns -max -digits 1
foreach group {clk into_partitions from_partitions} {
  set paths [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  if { $paths == {} } {
    error "no path in group $group"
  }
  puts [format "group %-16s worst slack %.1f" $group [get_property [lindex $paths 0] slack]]
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} -digits 1 \
  > $reports/3_place_paths.rpt
report_checks -path_delay max -path_group into_partitions -group_path_count 3 -digits 1 \
  > $reports/3_place_into_partitions.rpt
report_checks -path_delay max -path_group from_partitions -group_path_count 3 -digits 1 \
  > $reports/3_place_from_partitions.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/3_place_electrical.rpt

# GRID WITH PLACED CELLS
set ::grid_report 3_place_grid
source [file join [file dirname [info script]] grid_check.tcl]

# PLACED LAYOUT
write_def $::env(RESULTS_DIR)/3_place.def
