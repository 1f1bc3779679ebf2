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
set setup_text [string trim $setup_text]
verdict "timing setup" [expr {$setup_text ne ""}] \
  [expr {$setup_text eq "" ? "no unconstrained endpoint, unclocked register, loop or missing delay" : [join [lrange [split $setup_text "\n"] 0 5] " | "]}]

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
