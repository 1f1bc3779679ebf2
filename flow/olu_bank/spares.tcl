source $::env(BANK_FLOW_DIR)/../common/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]

# MACRO OUTLINES WITH HALOS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend macros [list \
      [expr { ([$box xMin] - [$halo xMin]) / double($dbu) }] [expr { ([$box yMin] - [$halo yMin]) / double($dbu) }] \
      [expr { ([$box xMax] + [$halo xMax]) / double($dbu) }] [expr { ([$box yMax] + [$halo yMax]) / double($dbu) }]]
  }
}
set macros [lsort -real -index 0 $macros]

# SRAM CLOCK BUFFERS
# The clock tree stage puts a buffer beside each SRAM's clock pins, on either
# side of its halo. Islands stay clear of both places.
set offset [::spares::um $::env(BANK_SRAM_CLOCK_OFFSET)]
set clock_net [[$block findBTerm clk] getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$inst getBBox]
  set halo [$inst getHalo]
  foreach edge [list [expr { [$box xMin] - [$halo xMin] - $offset }] [expr { [$box xMax] + [$halo xMax] + $offset }]] {
    lappend ::spares::keep_clear [list [expr { $edge - [::spares::um 4] }] [expr { $pin_y - [::spares::um 2] }] \
      [expr { $edge + [::spares::um 6] }] [expr { $pin_y + [::spares::um 2] }]]
  }
}

# CHANNEL ISLANDS
# One in each channel between the macros on the pin edge, 19 um below it.
set islands {}
set channel 0
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  set low [lindex $left 2]
  set high [lindex $right 0]
  if { $high - $low < 6.0 } {
    continue
  }
  lappend islands [list ch$channel [expr { ($low + $high) / 2 }] [expr { $core_top - 19.0 }]]
  incr channel
}

# GRID BELOW THE MACROS
# Three by three from the core's foot to the foot of the tag macros' halos,
# which stand higher than the held buffer's.
set grid_top [tcl::mathfunc::max {*}[lmap box $macros { lindex $box 1 }]]
set width [expr { $core_right - $core_left }]
set height [expr { $grid_top - $core_bottom }]
set index 0
foreach row {0 1 2} {
  foreach column {0 1 2} {
    lappend islands [list g$index [expr { $core_left + (2 * $column + 1) * $width / 6 }] \
      [expr { $core_bottom + (2 * $row + 1) * $height / 6 }]]
    incr index
  }
}

foreach island $islands {
  ::spares::place_island $block {*}$island
}
::spares::check_cover $block $::env(BANK_SPARE_ISLANDS)
