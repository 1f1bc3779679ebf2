set ::top_project_root [file normalize [file join [file dirname [info script]] .. ..]]

# FLOW CONSTRAINTS
# They name their parts from the project's root, and every clock is propagated
# once the tree stands.
proc read_flow_constraints {} {
  set here [pwd]
  cd $::top_project_root
  uplevel #0 [list source $::env(TOP_SDC)]
  cd $here
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# CLOCK CELLS OF THE RTL
# The clock muxes and the AXI divider are found by their instance names, which
# synthesis keeps from the RTL hierarchy.
proc find_instance { block pattern what } {
  set found {}
  foreach inst [$block getInsts] {
    if { [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 261 "[llength $found] instances match the $what."
  }
  return [lindex $found 0]
}

proc clock_mux { block group } {
  if { $group == 0 } {
    return [find_instance $block {^u_clock_reset\.u_group0_mode_mux\.u_and_or$} "group 0 clock mux"]
  }
  return [find_instance $block "^u_clock_reset\\.g_group\\\\?\\\[$group\\\\?\\\]\\.u_mode_mux\\.u_and_or\$" \
    "group $group clock mux"]
}

proc shift_mux { block group } {
  return [find_instance $block "^u_clock_reset\\.g_group\\\\?\\\[$group\\\\?\\\]\\.u_shift_mux\\.u_and_or\$" \
    "group $group shift mux"]
}

proc axi_clock_mux { block } {
  return [find_instance $block {^u_clock_reset\.u_axi_mux\.u_and_or$} "AXI clock mux"]
}

proc divider_clock_mux { block } {
  return [find_instance $block {^u_clock_reset\.u_divider_mux\.u_and_or$} "AXI divider clock mux"]
}

proc axi_divider { block } {
  return [find_instance $block {^u_clock_reset\.axi_divide} "AXI clock divider"]
}

proc partition_clock_offset { db } {
  set master [$db findMaster olu_bank]
  set pin [lindex [[$master findMTerm clk] getMPins] 0]
  set box [lindex [$pin getGeometry] 0]
  return [expr { ([$box xMin] + [$box xMax]) / 2.0 / [[$db getTech] getDbUnitsPerMicron] }]
}

# SINKS BELOW A NET
# Register clock pins reached through tree buffers and clock gates, and the
# clock pins of partitions.
proc clock_sinks { net } {
  set sinks {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      if { [string match ICG* $master_name] } {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
        set output [$inst findITerm Y]
        if { [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      } elseif { [$master isBlock] || [$master isSequential] } {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc pin_arrival { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# TAPS BY NAME
# Tap names carry their group and kind: tap_g0_column0, tap_g0_divider, and
# tap_trunk_g0_net_3 and tap_trunk_g0_net_3_gates for the registers and the
# clock gates near a trunk station.
proc clock_taps { block } {
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![regexp {^tap_(?:trunk_)?g(\d+)_(?:\w+_)?(column|divider|net)} $name -> group kind] } {
      continue
    }
    set kind [dict get {column partition divider divider net registers} $kind]
    if { [string match *_gates $name] } {
      set kind gates
    }
    lappend taps [list $name $kind $group]
  }
  if { [llength $taps] == 0 } {
    utl::error FLW 262 "No clock taps in the design."
  }
  return [lsort -index 0 $taps]
}
