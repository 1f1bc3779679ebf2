source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] geometry.tcl]

# GLOBAL ROUTE OF THE PLACED TOP
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_spine_congestion.rpt

# SPINE CUTS
# Each cut is a vertical line through the spine, at every channel and at the middle
# of every column. A net counts once for each horizontal layer on which a guide spans it.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set low [::floorplan::um $::floorplan::spine_low]
set high [::floorplan::um $::floorplan::spine_high]
set cuts {}
foreach x $::floorplan::column_x {
  lappend cuts [expr { $x + $::floorplan::bank_width / 2.0 }]
}
foreach channel $::floorplan::channels {
  lappend cuts [expr { ([lindex $channel 0] + [lindex $channel 1]) / 2.0 }]
}
set cuts [lsort -real $cuts]
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getDirection] == "HORIZONTAL" \
         && [$layer getRoutingLevel] <= 7 } {
    lappend layers [$layer getName]
  }
}

foreach cut $cuts {
  set x [::floorplan::um $cut]
  set nets 0
  foreach name $layers {
    set used($name) 0
  }
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set crossing {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set name [[$guide getLayer] getName]
      if { [$box xMin] < $x && [$box xMax] > $x && [$box yMax] > $low && [$box yMin] < $high \
             && $name in $layers && $name ni $crossing } {
        lappend crossing $name
        incr used($name)
      }
    }
    if { $crossing != {} } {
      incr nets
    }
  }
  set line [format "spine cut x %7.2f um: %4d nets" $cut $nets]
  foreach name $layers {
    append line [format "  %s %d" $name $used($name)]
  }
  puts $line
}

# TRACKS ACROSS THE SPINE
foreach name $layers {
  set grid [$block findTrackGrid [$tech findLayer $name]]
  set count 0
  foreach y [$grid getGridY] {
    if { $y > $low && $y < $high } {
      incr count
    }
  }
  puts [format "spine tracks %s %d" $name $count]
}
