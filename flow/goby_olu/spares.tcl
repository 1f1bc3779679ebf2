source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]

set block [ord::get_db_block]
set dbu $::floorplan::dbu
set width $::floorplan::die_width
set height $::floorplan::die_height
set reach $::spares::reach_limit

# SPINE ROWS
set spine_rows_low $height
set spine_rows_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr { [$box yMin] / double($dbu) }]
  set high [expr { [$box yMax] / double($dbu) }]
  if { $low >= $::floorplan::spine_low && $high <= $::floorplan::spine_high } {
    set spine_rows_low [expr { min($spine_rows_low, $low) }]
    set spine_rows_high [expr { max($spine_rows_high, $high) }]
  }
}

# CHANNEL ISLANDS
# Three in each half of each channel, a third of its length apart. A channel
# row is narrower than an island, so each island takes two rows. Two islands
# would cover about 89 of the channel's 99 um, and the spine's islands can't
# reach the rest of its mouth.
set islands {}
set index 0
foreach channel $::floorplan::channels {
  lassign $channel low high
  set x [expr { ($low + $high) / 2 }]
  foreach part {1 3 5} {
    set depth [expr { $part * $::floorplan::bank_height / 6 }]
    lappend islands [list ch$index $x $depth]
    incr index
    lappend islands [list ch$index $x [expr { $height - $depth }]]
    incr index
  }
}

# SPINE ISLANDS
# Two rows, each a quarter of the spine's rows in from its edge, at most
# 29.9 um apart along the spine and staggered by half that step.
set count [expr { int(ceil($width / 29.9)) }]
set step [expr { $width / $count }]
set south_y [expr { $spine_rows_low + ($spine_rows_high - $spine_rows_low) / 4 }]
set north_y [expr { $spine_rows_high - ($spine_rows_high - $spine_rows_low) / 4 }]
set edge 3.5
set index 0
for { set part 0 } { $part < $count } { incr part } {
  lappend islands [list sp[format %02d $index] [expr { ($part + 0.5) * $step }] $south_y]
  incr index
}
for { set part 0 } { $part <= $count } { incr part } {
  set x [expr { min(max($part * $step, $edge), $width - $edge) }]
  lappend islands [list sp[format %02d $index] $x $north_y]
  incr index
}

# WEST STRIP ISLANDS
# Three in each half, at the channels' depths.
set strip_x [expr { [lindex $::floorplan::column_x 0] / 2 }]
set index 0
foreach part {1 3 5} {
  set depth [expr { $part * $::floorplan::bank_height / 6 }]
  lappend islands [list ws$index $strip_x $depth]
  incr index
  lappend islands [list ws$index $strip_x [expr { $height - $depth }]]
  incr index
}

# EAST CAP ISLANDS
# One column over the cap's full height, under 25 um apart, between the
# trunk's stations on the cap.
set cap_low [expr { $width - $::floorplan::east_cap }]
set cap_x [expr { ($cap_low + $width) / 2 }]
set count [expr { int(ceil(($height - 14.0) / 25.0)) + 1 }]
for { set index 0 } { $index < $count } { incr index } {
  lappend islands [list ec$index $cap_x [expr { 7.0 + $index * ($height - 14.0) / ($count - 1) }]]
}

foreach island $islands {
  ::spares::place_island $block {*}$island
}
::spares::check_cover $block $::env(TOP_SPARE_ISLANDS)
