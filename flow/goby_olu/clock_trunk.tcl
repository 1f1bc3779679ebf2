source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set pitch $::env(TOP_TRUNK_PITCH)
set trunk_master [$db findMaster $::env(TOP_TRUNK_CELL)]
set tap_master [$db findMaster $::env(TOP_TAP_CELL)]

# CLOCK WIRE ESTIMATE
set_wire_rc -clock -layer $::env(TOP_LEAF_CLOCK_LAYER)

# GROUP MUXES AT THE CORNER
# The muxes go next to the clock port, so every trunk starts at the southwest
# corner and the longest one reaches the east cap's corners. Every clock mux
# takes the faster threshold, since each one drives a trunk or a tap.
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set clock_box [$clock_pin getBBox]
set entry_y [expr { ([$clock_box yMin] + [$clock_box yMax]) / 2 }]
set strip_x [::floorplan::um [expr { $::floorplan::west_strip / 2.0 }]]
set spine_y [::floorplan::um [expr { ($::floorplan::spine_low + $::floorplan::spine_high) / 2.0 }]]
set row [::floorplan::um 1.08]
set group_net {}
set mux_master [$db findMaster $::env(TOP_CLOCK_MUX_CELL)]
for { set group 0 } { $group < $::floorplan::columns } { incr group } {
  set mux [clock_mux $block $group]
  $mux swapMaster $mux_master
  $mux setLocation [expr { $strip_x - [::floorplan::um 2.0] }] [expr { $entry_y + $group * $row }]
  $mux setPlacementStatus PLACED
  lappend group_net [[$mux findITerm Y] getNet]
  if { $group > 0 } {
    set shift_mux [shift_mux $block $group]
    $shift_mux swapMaster $mux_master
    $shift_mux setLocation [expr { $strip_x - [::floorplan::um 4.5] }] [expr { $entry_y + $group * $row }]
    $shift_mux setPlacementStatus PLACED
  }
}

# CLOCK PORTS
# Each clock port gets one buffer of its own at the corner, and the buffers that
# placement put on the scan clocks, which it timed as data, come out.
proc clock_port_loads { net } {
  set loads {}
  set repeaters {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [regexp {^BUF} [[$inst getMaster] getName]] && [string first . [$inst getName]] < 0 } {
        lappend repeaters $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $repeaters]
}

set port_buffer_master [$db findMaster $::env(TOP_CLOCK_PORT_CELL)]
foreach port_name {clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
  set port_net [[$block findBTerm $port_name] getNet]
  lassign [clock_port_loads $port_net] loads repeaters
  foreach inst $repeaters {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "clock_port_$port_name"]
  set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
  $buffer setLocation [::floorplan::um 1.0] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block "clock_port_${port_name}_net"]
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# SCAN CLOCK BALANCE
# Groups 1 to 3 reach their mode mux through a shift mux, group 0 does not. A
# second AO22 that always passes scan_clk0 stands in front of group 0's mode
# mux, so that all four groups see the same two cells in shift and capture.
set balance [odb::dbInst_create $block [$db findMaster $::env(TOP_CLOCK_BALANCE_CELL)] clock_balance_g0]
set mux [clock_mux $block 0]
lassign [$mux getLocation] x y
$balance setLocation [expr { $x - [::floorplan::um 2.5] }] $y
$balance setPlacementStatus PLACED
set tie_high [odb::dbInst_create $block [$db findMaster [lindex $::env(TOP_TIE_HIGH) 0]] clock_balance_g0_high]
set tie_low [odb::dbInst_create $block [$db findMaster [lindex $::env(TOP_TIE_LOW) 0]] clock_balance_g0_low]
foreach tie [list $tie_high $tie_low] offset {4.0 5.0} {
  $tie setLocation [expr { $x - [::floorplan::um $offset] }] [expr { $y + $row }]
  $tie setPlacementStatus PLACED
}
set high_net [odb::dbNet_create $block clock_balance_g0_high_net]
set low_net [odb::dbNet_create $block clock_balance_g0_low_net]
[$tie_high findITerm [lindex $::env(TOP_TIE_HIGH) 1]] connect $high_net
[$tie_low findITerm [lindex $::env(TOP_TIE_LOW) 1]] connect $low_net
[$balance findITerm B2] connect $high_net
[$balance findITerm A1] connect $low_net
[$balance findITerm A2] connect $low_net
set scan_input [$mux findITerm A1]
[$balance findITerm B1] connect [$scan_input getNet]
$scan_input disconnect
set balance_net [odb::dbNet_create $block clock_balance_g0_net]
[$balance findITerm Y] connect $balance_net
$scan_input connect $balance_net

# TRUNK PATHS
# Every group runs up the west strip to the middle of the spine and east along
# it, each a track group apart. Group k ends at column k's clock pins, and group
# 0 goes on into the east cap, where it splits north and south.
set pin_offset [partition_clock_offset $db]
set column_pin_x [lmap x $::floorplan::column_x { ::floorplan::um [expr { $x + $pin_offset }] }]
set cap_x [::floorplan::um [expr { $::floorplan::die_width - $::floorplan::east_cap / 2.0 }]]
set cap_reach [::floorplan::um [expr { $::floorplan::die_height / 2.0 - 12.0 }]]
set step [::floorplan::um $pitch]

# Stations lie along a polyline at every step and on its last point.
proc stations { points step } {
  set result {}
  set carried 0
  lassign [lindex $points 0] x0 y0
  foreach point [lrange $points 1 end] {
    lassign $point x1 y1
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    set position [expr { $step - $carried }]
    while { $position <= $length } {
      set fraction [expr { double($position) / $length }]
      lappend result [list [expr { round($x0 + ($x1 - $x0) * $fraction) }] [expr { round($y0 + ($y1 - $y0) * $fraction) }]]
      set position [expr { $position + $step }]
    }
    set carried [expr { $length - ($position - $step) }]
    set x0 $x1
    set y0 $y1
  }
  if { $carried > 0 } {
    lappend result [list $x0 $y0]
  }
  return $result
}

set trunk_nets {}
proc build_trunk { block master net points step name } {
  # A buffer at each station drives the next one. Returns {station net x y} for each.
  upvar trunk_nets trunk_nets
  set result {}
  set index 0
  foreach point [stations $points $step] {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    lappend trunk_nets $net
    set net [odb::dbNet_create $block "${name}_net_$index"]
    [$buffer findITerm Y] connect $net
    lappend result [list $net $x $y]
    incr index
  }
  return $result
}

for { set group 0 } { $group < $::floorplan::columns } { incr group } {
  set lane [::floorplan::um [expr { 1.08 * ($group - 1.5) }]]
  set start [list [expr { $strip_x + $lane }] [expr { $entry_y + $group * $row }]]
  set corner [list [expr { $strip_x + $lane }] [expr { $spine_y + $lane }]]
  if { $group == 0 } {
    set east [list $cap_x [expr { $spine_y + $lane }]]
    set stations_of($group) [build_trunk $block $trunk_master [lindex $group_net $group] \
      [list $start $corner $east] $step trunk_g0]
    set junction [lindex $stations_of($group) end 0]
    foreach { direction sign } { north 1 south -1 } {
      set end [list $cap_x [expr { $spine_y + $sign * $cap_reach }]]
      lappend stations_of($group) {*}[build_trunk $block $trunk_master $junction \
        [list [list $cap_x $spine_y] $end] $step trunk_g0_$direction]
    }
  } else {
    set east [list [lindex $column_pin_x $group] [expr { $spine_y + $lane }]]
    set stations_of($group) [build_trunk $block $trunk_master [lindex $group_net $group] \
      [list $start $corner $east] $step trunk_g$group]
  }
}

# SINKS
# Each group net's loads move to taps: partition clock pins to one tap per
# column, both inputs of the AXI divider's clock mux to a tap of its own, and
# registers and clock gates to the nearest tap of their group.
proc nearest { stations x y } {
  set best {}
  set best_distance 0
  foreach station $stations {
    lassign $station net station_x station_y
    set distance [expr { abs($station_x - $x) + abs($station_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $station
      set best_distance $distance
    }
  }
  return $best
}

set divider [axi_divider $block]
set divider_mux [divider_clock_mux $block]
set taps {}
proc new_tap { block master station kind name } {
  upvar taps taps
  lassign $station net x y
  set tap [odb::dbInst_create $block $master $name]
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $net
  set tap_net [odb::dbNet_create $block "${name}_net"]
  [$tap findITerm Y] connect $tap_net
  lappend taps [list $name $kind]
  return $tap_net
}

for { set group 0 } { $group < $::floorplan::columns } { incr group } {
  set net [lindex $group_net $group]
  set partition_pins {}
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match trunk_* [$inst getName]] } {
      continue
    }
    if { [[$inst getMaster] isBlock] } {
      lappend partition_pins $iterm
    } elseif { $inst eq $divider_mux } {
      lappend divider_pins $iterm
    } else {
      lappend registers $iterm
    }
  }

  foreach iterm $partition_pins {
    regexp {u_bank(\d+)} [[$iterm getInst] getName] -> bank
    set column [expr { $bank / 2 }]
    if { ![info exists partition_tap($column)] } {
      set station [nearest $stations_of($group) [lindex $column_pin_x $column] $spine_y]
      set station [list [lindex $station 0] [lindex $column_pin_x $column] $spine_y]
      set partition_tap($column) [new_tap $block $tap_master $station partition tap_g${group}_column$column]
    }
    $iterm disconnect
    $iterm connect $partition_tap($column)
  }

  if { $group == 0 } {
    if { ![info exists divider_pins] || [llength $divider_pins] != 2 } {
      utl::error FLW 271 "The AXI divider's clock mux is not on group 0's clock."
    }
    # The divider's tap drives only the func input of its clock mux. A second
    # tap on the same station drives the scan inputs of that mux and of the AXI
    # clock mux, which get their padding once the tree stands.
    lassign [$divider getLocation] x y
    set station [nearest $stations_of(0) $x $y]
    set tap_net [new_tap $block $tap_master $station divider tap_g0_divider]
    set scan_tap_net [new_tap $block $tap_master $station scan tap_g0_scan_inputs]
    foreach iterm $divider_pins {
      $iterm disconnect
      if { [[$iterm getMTerm] getName] eq "A1" } {
        $iterm connect $scan_tap_net
      } else {
        $iterm connect $tap_net
      }
    }

    # In the scan modes the AXI clock mux passes scan_clk0, which group 0's
    # trunk also carries then. Its scan input is taken from the station instead
    # of the port, so that the AXI registers keep their place in the tree in
    # every mode and do not run ahead of the rest in capture.
    set scan_input [[axi_clock_mux $block] findITerm A1]
    $scan_input disconnect
    $scan_input connect $scan_tap_net

    # The divider's clock mux, its clock-to-output, the inverter after it and
    # the AXI clock mux are part of the AXI clock's latency, which the placement
    # left at some 250 ps. The four go side by side with stronger cells, the
    # inverter straight on the divider's output, and repairs keep off them. The
    # divider's clock mux takes the tap straight in func; its scan input is
    # padded to the rest of group 0 once the tree stands.
    set mux [axi_clock_mux $block]
    lassign [$mux getLocation] mux_x mux_y
    set inverter [[[[$mux findITerm B1] getNet] getFirstOutput] getInst]
    set divider_output [[$divider findITerm QN] getNet]
    [$inverter findITerm A] disconnect
    [$inverter findITerm A] connect $divider_output
    $inverter swapMaster [$db findMaster $::env(TOP_AXI_INVERTER_CELL)]
    $divider swapMaster [$db findMaster $::env(TOP_AXI_DIVIDER_CELL)]
    $divider_mux swapMaster $mux_master
    $mux swapMaster $mux_master
    $inverter setLocation [expr { $mux_x - [::floorplan::um 1.0] }] $mux_y
    $divider setLocation [expr { $mux_x - [::floorplan::um 3.0] }] [expr { $mux_y + [::floorplan::um 0.27] }]
    $divider_mux setLocation [expr { $mux_x - [::floorplan::um 5.5] }] [expr { $mux_y + [::floorplan::um 0.27] }]
    [$block findInst tap_g0_divider] setLocation [expr { $mux_x - [::floorplan::um 8.0] }] [expr { $mux_y + [::floorplan::um 0.27] }]
    [$block findInst tap_g0_scan_inputs] setLocation [expr { $mux_x - [::floorplan::um 8.0] }] [expr { $mux_y + $row }]
    foreach inst [list $mux $inverter $divider $divider_mux] {
      $inst setDoNotTouch 1
    }
  }

  # Clock gates get a tap of their own at each station, apart from the plain
  # registers, so that the registers behind a gate can be padded apart.
  set loads_of_station [dict create]
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set station_net [lindex [nearest $stations_of($group) $x $y] 0]
    set kind [expr { [string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers" }]
    dict lappend loads_of_station [list $station_net $kind] $iterm
  }
  foreach station $stations_of($group) {
    set station_net [lindex $station 0]
    foreach kind {registers gates} {
      set key [list $station_net $kind]
      if { ![dict exists $loads_of_station $key] } {
        continue
      }
      set suffix [expr { $kind eq "gates" ? "_gates" : "" }]
      set tap_net [new_tap $block $tap_master $station $kind tap_[$station_net getName]$suffix]
      foreach iterm [dict get $loads_of_station $key] {
        $iterm disconnect
        $iterm connect $tap_net
      }
    }
  }
}

# TRUNK WIRES
# The trunk keeps to M6 and M7 at twice the width and spacing.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setSigType CLOCK
}
set_net_routing -layers M6-M7 [get_nets [lmap net $trunk_nets { $net getName }]]

# SPARE ISLANDS CLEAR OF THE TRUNK
source [file join [file dirname [info script]] .. common spares.tcl]
set trunk_cells {}
foreach inst [$block getInsts] {
  if { [string match trunk_* [$inst getName]] || [string match tap_* [$inst getName]] } {
    lappend trunk_cells $inst
  }
}
::spares::check_clear $block $trunk_cells 0.5

# LEAF TREES
# Trees are built below register and gate taps, clock gates and the AXI clock
# mux only. The trunk, the partition taps and the divider tap stay as they are.
set leaf_nets {}
foreach tap $taps {
  lassign $tap name kind
  if { $kind in {registers gates} } {
    lappend leaf_nets "${name}_net"
  }
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend leaf_nets [[[[axi_clock_mux $block] findITerm Y] getNet] getName]
set ::env(CTS_ARGS) [concat [list -clk_nets $leaf_nets] $::env(TOP_LEAF_CTS_ARGS)]

set counts [dict create]
foreach tap $taps {
  dict incr counts [lindex $tap 1]
}
utl::info FLW 272 [format "Clock trunk: %d stations at %.0f um, taps %s; %d nets for the leaf trees." \
  [llength $trunk_nets] $pitch $counts [llength $leaf_nets]]
