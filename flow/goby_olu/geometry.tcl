# PLAN SIZES
namespace eval ::floorplan {
  variable spine_height 40.0
  variable channel_limit 10.0
  variable east_cap 25.0
  variable west_strip 10.0
  variable columns 4
}

# Column origins sit on a common multiple of the site width and the pitches of the
# partition's pin layers, so the pins of both rows land on the top's tracks.
proc ::floorplan::derive {} {
  variable spine_height
  variable channel_limit
  variable east_cap
  variable west_strip
  variable columns

  set db [ord::get_db]
  set tech [$db getTech]
  variable dbu [$tech getDbUnitsPerMicron]
  set bank [$db findMaster olu_bank]
  if { $bank == "NULL" } {
    error "no abstract of olu_bank is loaded"
  }
  variable bank_width [expr { [$bank getWidth] / double($dbu) }]
  variable bank_height [expr { [$bank getHeight] / double($dbu) }]
  variable bank_scan_chains 0
  foreach mterm [$bank getMTerms] {
    if { [string match {scan_in\[*\]} [$mterm getName]] } {
      incr bank_scan_chains
    }
  }

  # Rows exist only once the floorplan is made, and later stages no longer export
  # the site's name.
  set rows [[[$db getChip] getBlock] getRows]
  if { $rows != {} } {
    set site [[lindex $rows 0] getSite]
  } else {
    set site NULL
    foreach lib [$db getLibs] {
      if { [$lib findSite $::env(PLACE_SITE)] != "NULL" } {
        set site [$lib findSite $::env(PLACE_SITE)]
      }
    }
  }
  variable row_height [expr { [$site getHeight] / double($dbu) }]
  variable site_width [expr { [$site getWidth] / double($dbu) }]
  set grid [$site getWidth]
  foreach mterm [$bank getMTerms] {
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer != "NULL" } {
          set grid [::floorplan::lcm $grid [$layer getPitch]]
        }
      }
    }
  }
  variable column_grid [expr { $grid / double($dbu) }]

  variable column_pitch [expr { floor(($bank_width + $channel_limit) / $column_grid) * $column_grid }]
  variable channel_width [expr { $column_pitch - $bank_width }]
  if { $channel_width < 0.5 * $channel_limit } {
    error "channel of $channel_width um after snapping"
  }
  variable column_x {}
  set first [expr { ceil($west_strip / $column_grid) * $column_grid }]
  for { set column 0 } { $column < $columns } { incr column } {
    lappend column_x [expr { $first + $column * $column_pitch }]
  }

  set east_end [expr { [lindex $column_x end] + $bank_width }]
  variable die_width [expr { ceil(($east_end + $east_cap) / $site_width) * $site_width }]
  variable die_height [expr { ceil((2 * $bank_height + $spine_height) / $row_height) * $row_height }]
  variable south_y 0.0
  variable north_y [expr { $die_height - $bank_height }]
  variable spine_low $bank_height
  variable spine_high $north_y

  # channel k lies east of column k
  variable channels {}
  for { set column 0 } { $column < $columns - 1 } { incr column } {
    set low [expr { [lindex $column_x $column] + $bank_width }]
    lappend channels [list $low [expr { $low + $channel_width }]]
  }
}

proc ::floorplan::lcm { a b } {
  set x $a
  set y $b
  while { $y != 0 } {
    set rest [expr { $x % $y }]
    set x $y
    set y $rest
  }
  return [expr { $a / $x * $b }]
}

proc ::floorplan::um { value } {
  return [expr { round($value * $::floorplan::dbu) }]
}

::floorplan::derive
