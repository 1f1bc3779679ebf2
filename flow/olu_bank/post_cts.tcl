# UNGATED LEAVES OF THE TREE
# Leaf buffers reached from clk through tree buffers alone, that drive
# register clock pins.
set block [ord::get_db_block]
set leaves {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  set drives_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match BUF* $master_name]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    } elseif {[regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drives_registers 1
    }
  }
  set driver [$net getFirstOutput]
  if {$drives_registers && $driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list [$driver getInst] $x $y]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 173 "The tree has no buffered leaf with registers to take the SRAM clock pins."
}

# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own near its clock pins, fed from the net
# that feeds the nearest leaf buffer, so that it is clocked with the registers
# around it. One SRAM clock pin loads as much as 40 registers, too much to
# share a leaf.
set db [ord::get_db]
set sram_master [$db findMaster $::env(BANK_SRAM_CLOCK_BUFFER)]
set srams [dict create]
set sram_buffers {}
foreach pin $::bank_sram_clock_pins {
  dict lappend srams [lindex $pin 0] [lindex $pin 1]
}
dict for {inst_name pin_names} $srams {
  set inst [$block findInst $inst_name]
  set sum_x 0
  set sum_y 0
  foreach pin_name $pin_names {
    lassign [[$inst findITerm $pin_name] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set pin_x [expr {$sum_x / [llength $pin_names]}]
  set pin_y [expr {$sum_y / [llength $pin_names]}]
  set best {}
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  set name "clk_sram_[$inst getId]"
  set buffer [odb::dbInst_create $block $sram_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $net
  }
  # The buffer stands a few microns into the rows, off the row ends beside the
  # halo. At the row end it drew the largest drop of the block (0.46% on VDD).
  set box [$inst getBBox]
  set offset [expr {round($::env(BANK_SRAM_CLOCK_OFFSET) * [$block getDbUnitsPerMicron])}]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - [[$inst getHalo] xMin] - $offset}]
  } else {
    set buffer_x [expr {[$box xMax] + [[$inst getHalo] xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  utl::info FLW 174 "$inst_name clock pins on $name, fed from [$parent getName]."
}
global_connect

# SPARE ISLANDS CLEAR OF THE SRAM CLOCK BUFFERS
source $::env(BANK_FLOW_DIR)/../common/spares.tcl
::spares::check_clear $block $sram_buffers 0.5

# PORT BUDGETS AGAINST THE BUILT TREE
# The flow's constraints are read again, so that the port delays count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(BANK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(BANK_FLOW_DIR)/report_stage.tcl
