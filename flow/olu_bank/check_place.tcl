# DESIGN WITHOUT ITS SAVED CONSTRAINTS
# The flow's own SDC is read further down, so that every finding below is
# judged against the source constraints and not against the flow's copy.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc verdict {name failed detail} {
  global failures
  puts [format "CHECK %-4s %-24s %s" [expr {$failed ? "FAIL" : "PASS"}] $name $detail]
  if {$failed} {
    lappend failures $name
  }
}

# CONSTRAINTS THAT MATCH NOTHING
# The flow's SDC is read with every query wrapped, so that a pattern
# that finds nothing is caught even where other patterns of its list match.
set ::unmatched {}
proc wrap_query {command} {
  foreach target [list ::$command ::sta::$command] {
    if {[info commands $target] eq "" || [info commands ${target}_unwrapped] ne ""} {
      continue
    }
    rename $target ${target}_unwrapped
    proc $target {args} [string map [list @TARGET@ $target @COMMAND@ $command] {
      set result [uplevel 1 [list @TARGET@_unwrapped {*}$args]]
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
          if {[llength [uplevel 1 [list @TARGET@_unwrapped -quiet {*}$options $pattern]]] == 0} {
            lappend ::unmatched "@COMMAND@ $pattern"
          }
        }
      }
      return $result
    }]
  }
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  wrap_query $command
}
read_sdc $::env(SDC_FILE)
verdict "constraints match" [expr {[llength $::unmatched] > 0}] \
  [expr {[llength $::unmatched] ? "nothing found for: [join [lsort -unique $::unmatched] {, }]" : "every query of $::env(SDC_FILE) finds objects"}]

# UNCONSTRAINED ENDPOINTS AND CLOCKS
# A first timing run takes the library warnings of the graph build, so that
# the text of check_setup holds its own findings only.
sta::with_output_to_variable graph_text {report_worst_slack -max}
sta::with_output_to_variable setup_text {check_setup -verbose}

# SPARE REGISTERS
# The spare flops' clocks are tied low, so check_setup lists their clock pins
# as unclocked. Exactly those items are taken out of its text, and their heading
# goes when no other item stays under it.
source $::env(BANK_FLOW_DIR)/../common/spare_names.tcl
set spares [spare_registers [ord::get_db_block]]
set spare_pins [lmap inst [dict get $spares registers] { string cat [$inst getName] /CLK }]

proc setup_without_spares { text spare_pins } {
  set sections {}
  foreach line [split $text "\n"] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { [regexp {^\s} $line] && [llength $sections] > 0 } {
      lset sections end 1 end+1 $line
    } else {
      lappend sections [list $line {}]
    }
  }
  set lines {}
  set removed 0
  foreach section $sections {
    lassign $section heading items
    if { [regexp {^Warning: There (is|are) [0-9]+ unclocked register/latch pins?\.$} $heading] } {
      set kept [lmap item $items {
        if { [string trim $item] in $spare_pins } {
          continue
        }
        set item
      }]
      incr removed [expr { [llength $items] - [llength $kept] }]
      if { [llength $kept] == 0 } {
        continue
      }
      set items $kept
    }
    lappend lines $heading {*}$items
  }
  return [list $lines $removed]
}

lassign [setup_without_spares $setup_text $spare_pins] findings set_aside
set setup_clean "no unconstrained endpoint, unclocked register, loop or missing delay"
if { $set_aside > 0 } {
  append setup_clean ", with $set_aside spare register clock pins set aside"
}
verdict "timing setup" [expr {[llength $findings] > 0}] \
  [expr {[llength $findings] ? [join [lrange $findings 0 5] " | "] : $setup_clean}]

set spare_faults [dict get $spares faults]
if { $set_aside != [llength $spare_pins] } {
  lappend spare_faults "check_setup lists $set_aside of [llength $spare_pins] spare register clock pins as unclocked"
}
if { [llength $spare_faults] > 0 } {
  verdict "spare registers" 1 [join $spare_faults {; }]
} elseif { [dict get $spares islands] == 0 } {
  verdict "spare registers" 0 "no spare cell"
} else {
  verdict "spare registers" 0 "[llength $spare_pins] spare flops, one in each of [dict get $spares islands] islands, all unclocked"
}

# PLACEMENT
set placement_failed [catch {check_placement -verbose} placement_text]
verdict "placement legal" $placement_failed [expr {$placement_failed ? $placement_text : "check_placement is clean"}]

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name $box]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_faults "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY MX}} {
    lappend macro_faults "$name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name leaves the core"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [lindex $macros $i] first a
    lassign [lindex $macros $j] second b
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_faults "$first overlaps $second"
    }
  }
}
verdict "macros legal" [expr {[llength $macro_faults] > 0 || [llength $macros] == 0}] \
  [expr {[llength $macro_faults] ? [join $macro_faults {, }] : "[llength $macros] macros fixed, unturned, inside the core, apart"}]

# SUPPLIES
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "supply pins" [expr {[llength $open_supplies] > 0}] \
  [expr {[llength $open_supplies] ? "[llength $open_supplies] open, such as [lindex $open_supplies 0]" : "every cell's supply pins are on a net"}]

foreach net {VDD VSS} {
  set grid_failed [catch {check_power_grid -net $net} grid_text]
  verdict "grid $net" $grid_failed [expr {$grid_failed ? $grid_text : "check_power_grid finds every shape joined"}]
}

if {[llength $failures] > 0} {
  puts "CHECK [llength $failures] failed: [join $failures {, }]"
  exit 1
}
puts "CHECK all passed"
