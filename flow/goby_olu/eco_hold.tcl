source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)
source [file join [file dirname [info script]] clock_nets.tcl]
source [file join [file dirname [info script]] scan_modes.tcl]

# TIMING ON EXTRACTED WIRES
# The flow's repairs meet the hold margin on estimated wires. What routing leaves
# short of the ECO margin is padded here in every mode, at both corners, against
# the extracted wires.
set ::clock_tree_built 1
read_scan_modes
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Paths from input ports read later here than in sign-off, so they keep a larger
# margin of their own.
set ::margin $::env(TOP_ECO_HOLD_MARGIN_PS)
set ::port_margin $::env(TOP_ECO_PORT_HOLD_MARGIN_PS)
set ::scenes_of_mode {
  func {slow fast}
  shift {shift_slow shift_fast}
  capture {capture_slow capture_fast}
}
set delay_cells {
  HB1xp67_ASAP7_75t_R 12
  HB2xp67_ASAP7_75t_R 19
  HB3xp67_ASAP7_75t_R 26
  HB4xp67_ASAP7_75t_R 34
}

# The forwarded AXI clock is a clock at its port, so no cell on its way can mend
# its hold. This session times it with both corners loaded, which gives it the
# slow corner's latency up to the divider; its hold is judged in sign-off, one
# corner at a time.
set ::unpadded {axi_clk_out}

# Ends under their margin, with the shortfall.
proc short_ends {} {
  global scenes_of_mode unpadded margin port_margin
  set ends [dict create]
  dict for { mode scenes } $scenes_of_mode {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -scenes $scenes -slack_max [expr { max($margin, $port_margin) }] \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path endpoint]]
      if { $name in $unpadded } {
        continue
      }
      set goal [expr { [get_property [get_property $path startpoint] is_port] ? $port_margin : $margin }]
      set shortfall [expr { $goal - [get_property $path slack] }]
      if { $shortfall > 0 && (![dict exists $ends $name] || $shortfall > [dict get $ends $name]) } {
        dict set ends $name $shortfall
      }
    }
  }
  set_mode func
  return $ends
}

proc worst_slack { delay } {
  global scenes_of_mode
  set worst ""
  dict for { mode scenes } $scenes_of_mode {
    set_mode $mode
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scenes -sort_by_slack] 0]
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack $mode [get_full_name [get_property $path endpoint]]]
    }
  }
  set_mode func
  return $worst
}

set short [short_ends]
puts [format "eco: %d ends under a margin of %.1f ps, %.1f ps from input ports; worst hold %.1f ps (%s) at %s" \
  [dict size $short] $::margin $::port_margin {*}[worst_slack min]]
if { [dict size $short] == 0 } {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# NEW CELLS ONLY
set block [ord::get_db_block]
remove_fillers
set ::locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend ::locked $inst
    dict set origin [$inst getName] [$inst getLocation]
  }
}
global_route -start_incremental

proc legalise_new_cells {} {
  foreach inst $::locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
}

# PAD POINTS
# A register pin takes its delay cells straight in front of it, and an output
# port at the input of its port buffer. A partition pin first gets a buffer of
# its own, because the delay cells drive weakly and a partition's scan input loads
# 13.6 fF under a slew limit of 202 ps at SS; the delay cells go in front of that
# buffer.
set touched {}
set count 0
set entry [dict create]
proc pad_point { name } {
  global touched count entry
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set driver [get_pins -of_objects [get_nets -of_objects [get_ports $name]] -filter "direction == output"]
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if { [llength $pin] != 1 } {
      error "eco: output port $name is driven by a cell with [llength $pin] inputs"
    }
    dict set entry $name [get_full_name $pin]
    return
  }
  set master [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getName]
  if { [[[ord::get_db] findMaster $master] isBlock] } {
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    incr count
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -buffer_name eco_hold_drive_$count -net_name eco_hold_drive_net_$count
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    dict set entry $name [get_full_name $driver]/A
  } else {
    dict set entry $name [get_full_name $pin]
  }
}

# DELAY CELLS
# Each round puts one delay cell, sized to the shortfall, in front of every pad
# point still short of the margin, and times again. A cell taken off a shared net
# speeds its other loads, so ends can fall short in later rounds too.
for { set round 1 } { $round <= 8 } { incr round } {
  set left [short_ends]
  puts "eco round $round: [dict size $left] ends under the margin"
  if { [dict size $left] == 0 } {
    break
  }
  set new 0
  dict for { name shortfall } $left {
    if { ![dict exists $entry $name] } {
      pad_point $name
      incr new
    }
  }
  if { $new > 0 } {
    legalise_new_cells
    set left [short_ends]
  }
  dict for { name shortfall } $left {
    if { ![dict exists $entry $name] } {
      continue
    }
    set cell HB4xp67_ASAP7_75t_R
    foreach { candidate delay } $delay_cells {
      if { $delay >= $shortfall } {
        set cell $candidate
        break
      }
    }
    set pin [get_pins [dict get $entry $name]]
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    incr count
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    lappend touched [get_full_name [get_nets -of_objects $pin]]
  }
  legalise_new_cells
}
set left [short_ends]
if { [dict size $left] > 0 } {
  error "eco: [dict size $left] ends still under the margin after 8 rounds, first [lindex [dict keys $left] 0]"
}
puts "eco: $count cells at [dict size $entry] pad points"

# MOVED CELLS
# Cells of the routed layout stay put but for a shift of a site or two along
# their row by the buffer insertion. The nets of such a cell, clock nets too, are
# routed again with the new ones. A cell moved further or to another row stops
# the stage, because its wires would no longer reach it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved {}
set far {}
foreach inst $::locked {
  lassign [dict get $origin [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  if { $new_x == $x && $new_y == $y } {
    continue
  }
  set entry "[$inst getName] ([[$inst getMaster] getName]) from $x $y to $new_x $new_y"
  lappend moved $entry
  if { $new_y != $y || abs($new_x - $x) > 2 * $site_width } {
    lappend far $entry
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      lappend touched [$net getName]
    }
  }
}
puts "eco: [llength $moved] cells of the routed layout moved"
foreach entry $moved {
  puts "eco moved: $entry"
}
if { [llength $far] > 0 } {
  error "eco: the legaliser moved [llength $far] cells of the routed layout more than two sites or off their row"
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)

# INCREMENTAL ROUTE
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_hold_drc.rpt
global_connect

# RESULT
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
puts [format "eco after: worst hold %.1f ps (%s) at %s" {*}[worst_slack min]]
puts [format "eco after: worst setup %.1f ps (%s) at %s" {*}[worst_slack max]]
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
