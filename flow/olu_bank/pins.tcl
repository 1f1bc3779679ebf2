# PIN ORDER
# Ports run west to east along the north edge in this order, buses from bit 0 up.
# scan_en and clk sit mid-edge, nearest the middle of the trees that they feed.
# The north row places the block mirrored about x (MX), which keeps every pin's
# x, so the order is the same in both rows.
set pin_order {
  scan_in rst_n
  lookup_valid lookup_set lookup_data lookup_credit
  release_valid release_set release_data
  scan_en clk
  wake_credit wake_valid wake_data
  stat_idle stat_full stat_lookup stat_chain stat_retry stat_drop stat_drop_data
  scan_out
}
set pin_layer_name $::env(BANK_PIN_LAYER)
set pin_length 0.5
set corner_keepout 2.0

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# PORTS BY BUS
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base [list $index $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}
foreach base [dict keys $buses] {
  if {$base ni $pin_order} {
    utl::error FLW 101 "Port $base has no place in the pin order."
  }
}
set pins {}
foreach base $pin_order {
  if {![dict exists $buses $base]} {
    utl::error FLW 102 "Port $base of the pin order is not in the netlist."
  }
  foreach bit [lsort -integer -index 0 [dict get $buses $base]] {
    lappend pins [lindex $bit 1]
  }
}

# TRACKS ALONG THE NORTH EDGE
set layer [$tech findLayer $pin_layer_name]
set die [$block getDieArea]
set x_low [expr {[$die xMin] + round($corner_keepout * $dbu)}]
set x_high [expr {[$die xMax] - round($corner_keepout * $dbu)}]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x >= $x_low && $x <= $x_high} {
    lappend tracks $x
  }
}
set step [expr {[llength $tracks] / [llength $pins]}]
if {$step < 2} {
  utl::error FLW 103 "[llength $pins] pins do not fit on [llength $tracks] $pin_layer_name tracks at every second track."
}
set first [expr {([llength $tracks] - $step * ([llength $pins] - 1)) / 2}]

# PLACE
set width [expr {[$layer getWidth] / double($dbu)}]
set y [expr {[$die yMax] / double($dbu) - $pin_length / 2}]
set position $first
foreach pin $pins {
  set x [expr {[lindex $tracks $position] / double($dbu)}]
  place_pin -pin_name $pin -layer $pin_layer_name -location [list $x $y] \
    -pin_size [list $width $pin_length] -force_to_die_boundary
  incr position $step
}
utl::info FLW 104 "Placed [llength $pins] pins on $pin_layer_name along the north edge, every $step tracks."
