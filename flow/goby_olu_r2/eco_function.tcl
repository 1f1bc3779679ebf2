source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(R2_ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

set flow_dir [file normalize [file join [file dirname [info script]] .. goby_olu]]
source [file join $flow_dir clock_nets.tcl]
source [file join $flow_dir scan_modes.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# TIMING IN EVERY MODE
# The routed top is timed in func, shift and capture at both corners, with the
# parasitics extracted from its wires, before and after each round.
set ::clock_tree_built 1
read_scan_modes
set hold_margin $::env(R2_HOLD_MARGIN_PS)

# Worst setup and hold slack of each mode at each corner, for the run record.
proc extract_and_report { label } {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  foreach mode {func shift capture} {
    set_mode $mode
    foreach corner {slow fast} {
      set scene [expr { $mode eq "func" ? $corner : "${mode}_$corner" }]
      set line [format "r2 %s %s %s:" $label $mode $corner]
      foreach delay {max min} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
        if { [llength $paths] == 0 } { utl::error FLW 312 "r2: no $delay path in $mode at $corner." }
        append line [format " %s %.1f ps" [dict get {max setup min hold} $delay] [get_property [lindex $paths 0] slack]]
      }
      puts $line
    }
  }
  set_mode func
}

proc worst_slack { delay } {
  set worst 1e9
  foreach mode {func shift capture} {
    set_mode $mode
    set scenes [expr { $mode eq "func" ? {slow fast} : [list ${mode}_slow ${mode}_fast] }]
    set paths [find_timing_paths -path_delay $delay -scenes $scenes -group_path_count 1 -sort_by_slack]
    set slack [get_property [lindex $paths 0] slack]
    if { $slack < $worst } { set worst $slack }
  }
  set_mode func
  return $worst
}

extract_and_report before

# NET AND CELL RECORD
# Each round compares the nets' pins and the cells' places with a record taken
# before it, so that only the nets whose pins changed are routed again and only
# new cells may move.
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc record_layout {} {
  global block
  set record [dict create nets {} places {}]
  foreach net [$block getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} } {
      dict set record nets [$net getName] [net_pins $net]
    }
  }
  foreach inst [$block getInsts] {
    dict set record places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $record
}

proc changed_nets { record } {
  global block
  set changed {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} } { continue }
    set name [$net getName]
    if { ![dict exists $record nets $name] || [dict get $record nets $name] ne [net_pins $net] } {
      lappend changed $name
    }
  }
  return $changed
}

# Cells of the start database stay locked from before each repair until the new
# cells are legalised. A cell that the repair resized may move if it no longer
# fits, and is reported.
proc lock_start { record } {
  global block
  foreach inst [$block getInsts] {
    if { [dict exists $record places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc legalise_new_cells { record } {
  global block
  lock_start $record
  set start_cells {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $record places $name] || [$inst getPlacementStatus] ne "LOCKED" } { continue }
    lappend start_cells $inst
    if { [lindex [dict get $record places $name] 2] ne [[$inst getMaster] getName] } {
      $inst setPlacementStatus PLACED
      incr resized
    }
  }
  detailed_placement
  foreach inst $start_cells {
    $inst setPlacementStatus PLACED
    lassign [dict get $record places [$inst getName]] location orient master
    if { [$inst getLocation] ne $location } {
      if { $master eq [[$inst getMaster] getName] } {
        utl::error FLW 301 "r2: [$inst getName] of the start database moved from $location to [$inst getLocation]."
      }
      puts "r2 moved: [$inst getName] from $location to [$inst getLocation]"
    }
  }
  puts [format "r2 legalise: %d cells of the start database resized" $resized]
  check_placement -verbose
}

proc route_changed { record label } {
  global block
  set nets [changed_nets $record]
  foreach name $nets {
    set net [$block findNet $name]
    if { [$net getSigType] eq "CLOCK" } { utl::error FLW 302 "r2: $label changed the pins of clock net $name." }
    if { [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  puts [format "r2 %s: %d nets with changed pins are routed again" $label [llength $nets]]
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/r2_${label}_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  return [llength $nets]
}

# FUNCTIONAL PATCH
# The patch lists the cone's gates from the revised netlist, each pin with the
# net that it takes: a new net of the patch, a register's output, a port or a
# partition pin. Registers keep their names, less the flop kind that synthesis
# appends, which holds the reset value and so differs where a reset value changed.
# The database escapes the brackets of a name, the patch does not.
source $::env(R2_ECO_PATCH)

set registers [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^(SDF|DFF)} $master] } {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] "" rtl_name
    if { [dict exists $registers $rtl_name] } { utl::error FLW 303 "r2: two registers named $rtl_name." }
    dict set registers $rtl_name $inst
  }
}

proc register_inst { name } {
  if { ![dict exists $::registers $name] } { utl::error FLW 304 "r2: no register $name in the routed top." }
  return [dict get $::registers $name]
}

# An input port that feeds one buffer is taken behind the buffer, so that its
# load stays as the port budget saw it.
proc port_net { name } {
  global block
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } { utl::error FLW 305 "r2: no port $name." }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 } {
    set inst [[lindex $loads 0] getInst]
    if { [regexp {^BUF} [[$inst getMaster] getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } { return [$iterm getNet] }
      }
    }
  }
  return $net
}

proc patch_net { reference } {
  global block
  set kind [lindex $reference 0]
  switch $kind {
    net {
      set name [lindex $reference 1]
      set net [$block findNet $name]
      if { $net eq "NULL" } { set net [odb::dbNet_create $block $name] }
      return $net
    }
    register {
      lassign $reference kind name pin
      set net [[[register_inst $name] findITerm $pin] getNet]
    }
    port {
      set net [port_net [lindex $reference 1]]
    }
    instance {
      lassign $reference kind name pin
      set inst [$block findInst $name]
      if { $inst eq "NULL" } { utl::error FLW 306 "r2: no instance $name." }
      set net [[$inst findITerm $pin] getNet]
    }
    default { utl::error FLW 307 "r2: patch reference $reference is not understood." }
  }
  if { $net eq "NULL" } { utl::error FLW 308 "r2: $reference has no net." }
  return $net
}

set start [record_layout]
remove_fillers
global_route -start_incremental

foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } { utl::error FLW 309 "r2: no cell $master_name." }
  odb::dbInst_create $block $master $name
}
foreach pin $eco_pins {
  set inst [$block findInst [lindex $pin 0]]
  set iterm [$inst findITerm [lindex $pin 1]]
  $iterm connect [patch_net [lrange $pin 2 end]]
}

set old_nets {}
foreach root $eco_roots {
  lassign $root name pin
  set iterm [[register_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net [lrange $root 2 end]]
  lappend old_nets [$old getName]
}
puts [format "r2 patch: %d cells, %d registers rewired" [llength $eco_cells] [llength $eco_roots]]

# DEAD GATES
# The gates that fed only the rewired inputs are removed, back to the first gate
# that still has a load. Flops, clock gates, ties and partitions stay.
proc has_load { net } {
  if { [llength [$net getBTerms]] > 0 } { return 1 }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { return 1 }
  }
  return 0
}

set removed {}
set pending $old_nets
while { [llength $pending] > 0 } {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if { $net eq "NULL" || [has_load $net] } { continue }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
  }
  if { $driver eq "NULL" } { continue }
  set master [$driver getMaster]
  if { [$master getType] ne "CORE" || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]] } { continue }
  set outputs_dead 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if { $pin_net eq "NULL" || [$pin_net getSigType] ni {SIGNAL CLOCK} } { continue }
    if { [$pin_net getSigType] eq "CLOCK" } { set outputs_dead 0 }
    if { [$iterm isOutputSignal] && [has_load $pin_net] } { set outputs_dead 0 }
    if { [$iterm isInputSignal] } { lappend inputs [$pin_net getName] }
  }
  if { !$outputs_dead } { continue }
  lappend removed [$driver getName]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { lappend outputs [$iterm getNet] }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } { odb::dbNet_destroy $output }
  }
  lappend pending {*}$inputs
}
puts [format "r2 patch: %d dead cells removed" [llength $removed]]
set handle [open $::env(REPORTS_DIR)/r2_removed.txt w]
puts $handle [join [lsort $removed] "\n"]
close $handle

# PLACES OF THE NEW CELLS
# Each new cell starts at the mean of the placed cells and ports that share its
# nets, taken again over the new cells for a few passes, and is then legalised.
proc pin_point { iterm } {
  set inst [$iterm getInst]
  if { [$inst getPlacementStatus] eq "NONE" } { return {} }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_insts {}
foreach cell $eco_cells { lappend new_insts [$block findInst [lindex $cell 0]] }
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
      foreach other [$net getITerms] {
        if { [$other getInst] eq $inst } { continue }
        set point [pin_point $other]
        if { $point ne {} } { lappend xs [lindex $point 0]; lappend ys [lindex $point 1] }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if { [llength $xs] == 0 } { continue }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_insts {
  if { [$inst getPlacementStatus] eq "NONE" } { utl::error FLW 310 "r2: [$inst getName] has no placed neighbour." }
}

# NEAREST COPY OF A LEAF
# A register output or port that the release already buffers is taken from the
# copy in its buffer tree nearest to the new cell, so that the register's own
# wire and its paths stay as they were. Delay cells of hold repair are not
# followed.
proc buffer_tree { net } {
  set nets [list $net]
  set index 0
  while { $index < [llength $nets] } {
    set current [lindex $nets $index]
    incr index
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { ![regexp {^BUF} [[$inst getMaster] getName]] || [string match hold* [$inst getName]] } { continue }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } { lappend nets [$output getNet] }
      }
    }
  }
  return $nets
}

proc driver_point { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [pin_point $iterm] }
  }
  return {}
}

set leaf_taps 0
set leaf_roots {}
foreach pin $eco_pins {
  if { [lindex $pin 2] in {register port instance} } { lappend leaf_roots [lrange $pin 2 end] }
}
foreach reference [lsort -unique $leaf_roots] {
  set root [patch_net $reference]
  set tree [buffer_tree $root]
  if { [llength $tree] < 2 } { continue }
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if { $inst ni $new_insts || ![$iterm isInputSignal] } { continue }
    set here [pin_point $iterm]
    set best $root
    set best_distance 1e18
    foreach net $tree {
      set point [driver_point $net]
      if { $point eq {} } { continue }
      set distance [expr {abs([lindex $point 0] - [lindex $here 0]) + abs([lindex $point 1] - [lindex $here 1])}]
      if { $distance < $best_distance } { set best $net; set best_distance $distance }
    }
    if { $best ne $root } {
      $iterm disconnect
      $iterm connect $best
      incr leaf_taps
    }
  }
}
puts "r2 patch: $leaf_taps cell inputs take a leaf from its buffer tree"
legalise_new_cells $start

# Registers, clock gates and the clock tree keep their cells and places, so no
# repair below may size them.
set fixed_cells {}
foreach inst [$block getInsts] {
  if { [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]] } { lappend fixed_cells $inst }
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { lappend fixed_cells [$iterm getInst] }
    }
  }
}
set fixed_cells [lsort -unique $fixed_cells]
foreach inst $fixed_cells { $inst setDoNotTouch 1 }
puts [format "r2: %d registers, clock gates and clock cells kept as they are" [llength $fixed_cells]]

# The cone's gates were sized by synthesis without wires, so nets that now
# break a slew or load limit are buffered, with new cells alone.
lock_start $start
repair_design
legalise_new_cells $start
set patch_nets [route_changed $start patch]
extract_and_report patch

# REPAIR
# The router also moved neighbouring wires, so the whole die is timed in every
# mode at both corners, and hold short of the flow's margin or any setup miss is
# repaired with new cells alone, on nets whose pins then change.
set repair_nets 0
set worst_hold [worst_slack min]
set worst_setup [worst_slack max]
puts [format "r2 patch: worst hold %.1f ps, worst setup %.1f ps over every mode" $worst_hold $worst_setup]
if { $worst_hold < $hold_margin || $worst_setup < 0 } {
  set before_repair [record_layout]
  remove_fillers
  global_route -start_incremental
  lock_start $before_repair
  # The repair moves no cell and leaves the clock tree as it is. Hold repair pads
  # only the ends that miss the margin.
  if { $worst_setup < 0 } {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_cell_moves \
      -skip_last_gasp -verbose
  }
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_last_gasp -verbose
  legalise_new_cells $before_repair
  set repair_nets [route_changed $before_repair repair]
  extract_and_report repair
}

# RESULT
set added 0
set start_names [dict keys [dict get $start places]]
foreach inst [$block getInsts] {
  if { ![dict exists $start places [$inst getName]] && ![string match FILLER* [$inst getName]] } { incr added }
}
puts [format "r2 result: %d cells added, %d removed, %d nets rerouted in the patch round, %d in the repair round" \
  $added [llength $removed] $patch_nets $repair_nets]
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
