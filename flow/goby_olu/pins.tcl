source [file join [file dirname [info script]] geometry.tcl]

proc port_bits { args } {
  set names {}
  foreach pattern $args {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if { $names == {} } {
    error "no port matches $args"
  }
  return $names
}

proc scan_bits { chains } {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

proc span { range } {
  return [format "%.3f-%.3f" [lindex $range 0] [lindex $range 1]]
}

# Pins over a channel keep clear of the partitions' edges, where their wires
# would break spacing to the partitions' obstructions.
set pin_clearance 1.0
set channels [lmap channel $::floorplan::channels {
  list [expr { [lindex $channel 0] + $pin_clearance }] [expr { [lindex $channel 1] - $pin_clearance }]
}]
set per_bank $::floorplan::bank_scan_chains

# CLOCKS AND RESET
set corner [list 0 [expr { $::floorplan::west_strip + 2.0 }]]
set_io_pin_constraint -region left:[span $corner] \
  -pin_names [port_bits clk rst_n scan_clk* scan_mode]

# FRAGMENTS
set_io_pin_constraint -region left:[span [list $::floorplan::spine_low $::floorplan::spine_high]] \
  -pin_names [port_bits frag_*]

# RELEASES
set_io_pin_constraint -region top:[span [lindex $channels 1]] -pin_names [port_bits rel_*]

# WARP LAUNCH
set_io_pin_constraint -region right:* -pin_names [port_bits launch_*]

# CONTROL
set_io_pin_constraint -region bottom:[span [lindex $channels 0]] -pin_names [port_bits s_axi_* axi_clk_out]

# SCAN ENABLE
# scan_en enters at the middle of the south edge, because it reaches every partition
# as well as the clock muxes in the west strip.
set_io_pin_constraint -region bottom:[span [lindex $channels 1]] -pin_names [port_bits scan_en]

# SCAN CHAINS
# The chains of a south partition leave by a south channel and those of a north
# partition by a north channel. The top's own chains are dealt out over all four.
set top_first [expr { 2 * $::floorplan::columns * $per_bank }]
set chain_count [llength [get_ports scan_in*]]
set groups {
  bottom 1 {0 2}
  bottom 2 {4 6}
  top    0 {1 3}
  top    2 {5 7}
}
set group 0
foreach { edge channel banks } $groups {
  set chains {}
  foreach bank $banks {
    for { set i 0 } { $i < $per_bank } { incr i } {
      lappend chains [expr { $bank * $per_bank + $i }]
    }
  }
  for { set chain [expr { $top_first + $group }] } { $chain < $chain_count } { incr chain 4 } {
    lappend chains $chain
  }
  incr group
  set_io_pin_constraint -region $edge:[span [lindex $channels $channel]] -pin_names [scan_bits $chains]
}
