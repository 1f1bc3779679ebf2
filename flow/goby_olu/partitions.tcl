source [file join [file dirname [info script]] geometry.tcl]

# PARTITION ROWS
# Column k holds u_bank{2k} in the south row as drawn and u_bank{2k+1} in the north
# row mirrored, so both pin edges face the spine.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "olu_bank" } {
    lappend partitions $inst
  }
}
if { [llength $partitions] != 2 * $::floorplan::columns } {
  error "expected [expr { 2 * $::floorplan::columns }] olu_bank partitions, found [llength $partitions]"
}

foreach inst $partitions {
  if { ![regexp {u_bank(\d+)$} [$inst getName] -> index] } {
    error "partition [$inst getName] has no bank index"
  }
  set column [expr { $index / 2 }]
  set x [lindex $::floorplan::column_x $column]
  if { $index % 2 == 0 } {
    place_macro -macro_name [$inst getName] -location [list $x $::floorplan::south_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $::floorplan::north_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# PLACED OUTLINES
set dbu $::floorplan::dbu
foreach inst $partitions {
  set box [$inst getBBox]
  puts [format "%-10s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  if { [$box yMax] > [::floorplan::um $::floorplan::die_height]
       || [$box xMax] > [::floorplan::um $::floorplan::die_width] } {
    error "[$inst getName] leaves the die"
  }
}

# PINS ON TRACKS
# Vertical pins need their centres on the top's vertical tracks in both rows, which
# the mirrored copies keep only if the column grid was derived from the right pitches.
set off_track 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
      if { [$layer getDirection] != "VERTICAL" } {
        continue
      }
      set grid [$block findTrackGrid $layer]
      lassign [$grid getGridPatternX 0] origin lines step
      set box [$iterm getBBox]
      set centre [expr { ([$box xMin] + [$box xMax]) / 2 }]
      if { ($centre - $origin) % $step != 0 } {
        incr off_track
      }
    }
  }
}
if { $off_track > 0 } {
  error "$off_track partition pins lie off the top's tracks"
}
puts "Partition pins: all vertical pins on the top's tracks"
