# LIBRARIES AND NETLIST
foreach library [concat $::env(SLACK_LIBS) $::env(SLACK_MACRO_LIBS)] {
  read_liberty $library
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)

# PARASITICS
read_spef $::env(SLACK_SPEF)
report_parasitic_annotation

# CONSTRAINTS
# The port budgets count from the routed tree's mean arrival, which the constraints measure only with this flag set.
set ::clock_tree_built 1
cd $::env(SLACK_ROOT)
foreach sdc $::env(SLACK_SDC) {
  source $sdc
}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The arrival measured inside the constraints leaves each net's reduced model built with the loads of that moment,
# and set_load on the outputs does not reach it. Reading the parasitics again drops those models.
read_spef $::env(SLACK_SPEF)

# ENDPOINTS
# One path per endpoint and path group, so an endpoint that several clocks capture is listed once for each.
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    set cell port
  } else {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  }
  set role [string map {" " _} [$path check_role]]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "ENDPOINT %s %s %.4f %s %s" $role $cell [expr {[$path slack] * 1e12}] [get_full_name $pin] $start]
  incr count
}
puts "ENDPOINTS $count"
