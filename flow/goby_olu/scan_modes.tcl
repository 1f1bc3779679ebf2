source [file join [file dirname [info script]] clock_nets.tcl]

# SCAN MODES FOR REPAIR
# The flow's constraints time func alone, where the chain inputs of the
# partitions, scan_en and the paths between stagger groups do not appear. The
# shift and capture constraints join as modes of their own at the slow and the
# fast corner, so that every later repair meets hold in all three modes. The
# flow's corners stay the scenes of func, whose constraints are read again
# under that name.
proc read_scan_modes {} {
  set_mode func
  read_flow_constraints
  set here [pwd]
  cd $::top_project_root
  foreach mode {shift capture} {
    set_mode $mode
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIB_FILES)
    }
    read_sdc -mode $mode constraints/goby_olu/$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  cd $here
  set_mode func
  estimate_parasitics -placement
}

# HOLD IN EVERY MODE
# Worst hold and setup slack of each mode over both corners, for the stage's log.
proc report_mode_slack { stage } {
  foreach mode {func shift capture} {
    set_mode $mode
    set scenes [expr { $mode eq "func" ? {slow fast} : [list ${mode}_slow ${mode}_fast] }]
    foreach delay {min max} {
      set paths [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1 -sort_by_slack]
      if { [llength $paths] == 0 } {
        utl::error FLW 292 "$stage: no $delay path in mode $mode."
      }
      set path [lindex $paths 0]
      utl::info FLW 291 [format "%s %s slack, %s: %.1f ps at %s" $stage [dict get {min hold max setup} $delay] \
        $mode [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  set_mode func
}
