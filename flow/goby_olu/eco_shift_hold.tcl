source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# SHIFT MODE TIMING
# The flow's repairs time the shift mode from the clock tree on, with estimated
# wires. What routing leaves short of the margin at the chain inputs of stagger
# groups 1 to 3 is padded here against the shift constraints, at both corners.
set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set ::clock_tree_built 1
set here [pwd]
cd $project_root
source constraints/goby_olu/shift.sdc
cd $here
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

set margin $::env(TOP_ECO_HOLD_MARGIN_PS)
set delay_cells {
  HB1xp67_ASAP7_75t_R 12
  HB2xp67_ASAP7_75t_R 19
  HB3xp67_ASAP7_75t_R 26
  HB4xp67_ASAP7_75t_R 34
}

proc chain_pins {} {
  set pins {}
  foreach bank {2 3 4 5 6 7} {
    foreach pin [get_pins u_bank$bank/scan_in*] { lappend pins $pin }
  }
  return $pins
}

proc hold_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -scenes {slow fast} -sort_by_slack]
  if { [llength $paths] == 0 } { error "no hold check at [get_full_name $pin]" }
  return [get_property [lindex $paths 0] slack]
}

proc report_chain_slack {label} {
  set worst 1e9
  set misses 0
  foreach pin [chain_pins] {
    set slack [hold_slack $pin]
    if { $slack < $worst } { set worst $slack; set worst_pin [get_full_name $pin] }
    if { $slack < 0 } { incr misses }
  }
  puts [format "eco %s: worst chain input hold %.1f ps at %s, %d misses" \
    $label $worst $worst_pin $misses]
}

report_chain_slack before
set padded {}
foreach pin [chain_pins] {
  if { [hold_slack $pin] < $margin } {
    lappend padded [get_full_name $pin]
  }
}
puts "eco: [llength $padded] chain inputs under $margin ps of hold slack"
if { [llength $padded] == 0 } {
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# NEW CELLS ONLY
set block [ord::get_db_block]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend locked $inst
    dict set origin [$inst getName] [$inst getLocation]
  }
}
global_route -start_incremental

proc legalise_new_cells {} {
  foreach inst $::locked { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $::locked { $inst setPlacementStatus PLACED }
  estimate_parasitics -placement
}

# PIN DRIVERS
# The delay cells drive weakly, and scan_in[15] of the partition loads 13.6 fF under a
# slew limit of 202 ps at SS. Every padded pin therefore keeps a buffer of its own, and
# the delay cells go in front of that buffer.
set touched {}
set count 0
foreach name $padded {
  set pin [get_pins $name]
  lappend touched [get_full_name [get_nets -of_objects $pin]]
  incr count
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
    -buffer_name shift_hold_drive_$count -net_name shift_hold_drive_net_$count
  set net [get_nets -of_objects $pin]
  lappend touched [get_full_name $net]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  dict set entry $name [get_full_name $driver]/A
}
legalise_new_cells

# DELAY CELLS
# Each round puts one delay cell in front of the driver of every partition pin still
# short of the margin, sized to the shortfall, and times again.
for {set round 1} {$round <= 6} {incr round} {
  set short {}
  foreach name $padded {
    set pin [get_pins $name]
    set slack [hold_slack $pin]
    if { $slack < $margin } { lappend short [list $name [expr {$margin - $slack}]] }
  }
  puts "eco round $round: [llength $short] pins short"
  if { [llength $short] == 0 } { break }
  foreach item $short {
    lassign $item name shortfall
    set cell HB4xp67_ASAP7_75t_R
    foreach {candidate delay} $delay_cells {
      if { $delay >= $shortfall } { set cell $candidate; break }
    }
    set pin [get_pins [dict get $entry $name]]
    lappend touched [get_full_name [get_nets -of_objects $pin]]
    incr count
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -buffer_name shift_hold_$count -net_name shift_hold_net_$count
    lappend touched [get_full_name [get_nets -of_objects $pin]]
  }
  legalise_new_cells
}
if { [llength $short] > 0 } { error "eco: [llength $short] chain inputs still short after 6 rounds" }
puts "eco: $count cells on [llength $padded] nets"

# MOVED CELLS
# Cells of the routed layout stay put but for a rare shift of a site or two by the
# buffer insertion. The nets of such a cell are routed again with the new ones.
set moved {}
foreach inst $locked {
  if { [$inst getLocation] ne [dict get $origin [$inst getName]] } {
    lappend moved "[$inst getName] from [dict get $origin [$inst getName]] to [$inst getLocation]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } { lappend touched [$net getName] }
    }
  }
}
puts "eco: [llength $moved] cells of the routed layout moved: [lrange $moved 0 4]"
if { [llength $moved] > 10 } { error "eco: the legaliser moved [llength $moved] cells of the routed layout" }
check_placement -verbose
filler_placement $::env(FILL_CELLS)

# INCREMENTAL ROUTE
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_shift_hold_drc.rpt
global_connect

# RESULT
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_chain_slack after
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
