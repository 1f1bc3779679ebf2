# ONE CORNER A SESSION
# With several corners loaded, the fast view would take the slow clock-to-output
# times and hide hold misses at the chip. Each view is written in a session of
# its own, with that corner's cells and the partitions' view of the same corner.
set corner $::env(TOP_VIEW_CORNER)
set view_dir $::env(TOP_VIEW_DIR)
set cell_lists {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES}
foreach lib [concat $::env([dict get $cell_lists $corner]) $::env(TOP_VIEW_BANK_LIB)] {
  read_liberty $lib
}
read_db $::env(TOP_VIEW_SOURCE)/6_final.odb
read_spef $::env(TOP_VIEW_SOURCE)/6_final.spef

# CONSTRAINTS
read_sdc $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -digits 1

# TIMING VIEW
file mkdir $view_dir
set view $view_dir/goby_olu_$corner.lib
write_timing_model -library_name goby_olu_$corner $view
set handle [open $view]
set text [read $handle]
close $handle

# MODEL EDITS
# The tool writes each pin as a group at four spaces, its timing groups at six and
# the early times in the groups with an sdf_cond. Another model of this session
# can lend a pin its timing groups, with their table templates renamed.
proc pin_span {text pin} {
  set first [string first "\n    pin(\"$pin\") \{\n" $text]
  if {$first < 0} {
    error "no pin $pin in a model"
  }
  list $first [string first "\n    \}\n" $text $first]
}

proc timing_groups {text pin} {
  lassign [pin_span $text $pin] first last
  set groups {}
  set start [string first "\n      timing() \{\n" $text $first]
  while {$start >= 0 && $start < $last} {
    set stop [string first "\n      \}\n" $text $start]
    lappend groups [list [expr {$start + 1}] [expr {$stop + 8}]]
    set start [string first "\n      timing() \{\n" $text $stop]
  }
  return $groups
}

proc lend_arcs {text model pin prefix} {
  set arcs ""
  foreach span [timing_groups $model $pin] {
    append arcs [string range $model {*}$span]
  }
  if {$arcs eq ""} {
    error "pin $pin has no arc in the lending model"
  }
  set templates ""
  foreach template [lsort -unique [regexp -all -inline {template_\d+} $arcs]] {
    set begin [string first "\n  lu_table_template($template) \{\n" $model]
    set end [string first "\n  \}\n" $model $begin]
    set definition [string range $model [expr {$begin + 1}] [expr {$end + 4}]]
    append templates [regsub "\\m$template\\M" $definition ${prefix}_$template]
    set arcs [regsub -all "\\m$template\\M" $arcs ${prefix}_$template]
  }
  set close [lindex [pin_span $text $pin] 1]
  set text [string replace $text [expr {$close + 1}] [expr {$close + 1}] "$arcs "]
  set cell [string first "\n  cell (" $text]
  string replace $text $cell $cell "\n$templates"
}

proc read_model {path} {
  set handle [open $path]
  set model [read $handle]
  close $handle
  file delete $path
  return $model
}

# TABLE MERGE
# Two groups of the same arc merge on the union of their table indices, taking the
# smaller value in the early group and the larger in the late one.
proc template_axes {model template} {
  set begin [string first "\n  lu_table_template($template) \{\n" $model]
  if {$begin < 0} {
    error "no template $template"
  }
  set body [string range $model $begin [string first "\n  \}\n" $model $begin]]
  set variables {}
  set axes {}
  foreach number {1 2} {
    if {[regexp "variable_$number : (\\w+);" $body -> variable]} {
      lappend variables variable_$number $variable
    }
    set values {}
    regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $body -> values
    lappend axes [split $values ,]
  }
  list $variables {*}$axes
}

proc position {axis x} {
  set last [expr {[llength $axis] - 1}]
  if {$last == 0} {
    return {0 0.0}
  }
  set segment 0
  while {$segment < $last - 1 && $x > [lindex $axis [expr {$segment + 1}]]} {
    incr segment
  }
  set low [lindex $axis $segment]
  set high [lindex $axis [expr {$segment + 1}]]
  list $segment [expr {($x - $low) / double($high - $low)}]
}

proc value_at {axis_1 axis_2 rows x y} {
  lassign [position $axis_1 $x] row along_1
  if {[llength $axis_2] == 0} {
    set line [lindex $rows 0]
    set low [lindex $line $row]
    return [expr {$low + $along_1 * ([lindex $line [expr {$row + 1}]] - $low)}]
  }
  lassign [position $axis_2 $y] column along_2
  foreach step {0 1} {
    set line [lindex $rows [expr {min($row + $step, [llength $rows] - 1)}]]
    set low [lindex $line $column]
    set side($step) [expr {$low + $along_2 * ([lindex $line [expr {$column + 1}]] - $low)}]
  }
  expr {$side(0) + $along_1 * ($side(1) - $side(0))}
}

proc tables {group} {
  set found {}
  set name ""
  foreach line [split $group "\n"] {
    if {[regexp {^        (\w+)\((\w+)\) \{$} $line -> name template]} {
      set rows {}
    } elseif {$name ne "" && $line eq "        \}"} {
      dict set found $name [list $template $rows]
      set name ""
    } elseif {$name ne ""} {
      foreach {- row} [regexp -all -inline {"([^"]*)"} $line] {
        lappend rows [split $row ,]
      }
    }
  }
  return $found
}

proc merge_groups {ours our_model theirs their_model pick prefix} {
  set first [lindex [regexp -indices -inline {\n        \w+\(\w+\) \{\n} $ours] 0 0]
  set group [string range $ours 0 $first]
  set their_tables [tables $theirs]
  set templates ""
  set count 0
  dict for {name table} [tables $ours] {
    if {![dict exists $their_tables $name]} {
      error "table $name is missing from the lending group"
    }
    lassign $table our_template our_rows
    lassign [dict get $their_tables $name] their_template their_rows
    lassign [template_axes $our_model $our_template] variables our_1 our_2
    lassign [template_axes $their_model $their_template] their_variables their_1 their_2
    if {$variables ne $their_variables} {
      error "tables $our_template and $their_template have different variables"
    }
    set axis_1 [lsort -real -unique [concat $our_1 $their_1]]
    set axis_2 [lsort -real -unique [concat $our_2 $their_2]]
    set rows {}
    foreach x $axis_1 {
      foreach y [expr {[llength $axis_2] ? $axis_2 : {0}}] {
        lappend rows [format %.2f [tcl::mathfunc::$pick [value_at $our_1 $our_2 $our_rows $x $y] \
          [value_at $their_1 $their_2 $their_rows $x $y]]]
      }
    }
    set lines [list [join $rows ,]]
    if {[llength $axis_2]} {
      set lines {}
      for {set at 0} {$at < [llength $rows]} {incr at [llength $axis_2]} {
        lappend lines [join [lrange $rows $at [expr {$at + [llength $axis_2] - 1}]] ,]
      }
    }
    set template ${prefix}_[incr count]
    append templates "  lu_table_template($template) \{\n"
    foreach {key variable} $variables {
      append templates "    $key : $variable;\n"
    }
    append templates "    index_1(\"[join $axis_1 ,]\");\n"
    if {[llength $axis_2]} {
      append templates "    index_2(\"[join $axis_2 ,]\");\n"
    }
    append templates "  \}\n"
    append group "        $name\($template\) \{\n values(\"[join $lines "\",\\\n \""]\");\n        \}\n"
  }
  list "$group      \}\n" $templates
}

# HANDSHAKE OUTPUTS
# The port enable, a core-clock register, gates the AXI handshake outputs that the
# AXI registers drive. Where two clocks launch into one output the model keeps the
# core clock's times alone, so its early arcs can miss the AXI registers' shorter
# paths and show the chip too much hold slack. A model without the enable's launch
# gives those paths, and the two models' arcs merge wherever they differ.
set port_enable [get_cells u_clock_reset.axi_ports_enable*]
if {[llength $port_enable] == 0} {
  error "no port enable register u_clock_reset.axi_ports_enable"
}
set_disable_timing $port_enable
write_timing_model -library_name axi_only $view_dir/goby_olu_${corner}_axi.lib
unset_disable_timing $port_enable
set model [read_model $view_dir/goby_olu_${corner}_axi.lib]
set merged {}
set templates ""
foreach port [get_ports -filter "direction == output" s_axi_*] {
  set pin [get_full_name $port]
  set ours [timing_groups $text $pin]
  set our_groups [lmap span $ours {string range $text {*}$span}]
  set their_groups [lmap span [timing_groups $model $pin] {string range $model {*}$span}]
  if {[regsub -all {template_\d+} $our_groups T] eq [regsub -all {template_\d+} $their_groups T]} {
    continue
  }
  array unset lent
  foreach group $their_groups {
    set lent([expr {[string match "*sdf_cond*" $group] ? "early" : "late"}]) $group
  }
  if {[llength $ours] != 2 || [array size lent] != 2} {
    error "$pin: expected an early and a late arc in both models"
  }
  # From the end of the pin, so that the spans before stay valid.
  foreach span [lreverse $ours] group [lreverse $our_groups] {
    set kind [expr {[string match "*sdf_cond*" $group] ? "early" : "late"}]
    lassign [merge_groups $group $text $lent($kind) $model [dict get {early min late max} $kind] \
      merged_[llength $merged]_$kind] replacement definitions
    set text [string replace $text {*}$span $replacement]
    append templates $definitions
  }
  lappend merged $pin
}
set cell [string first "\n  cell (" $text]
set text [string replace $text $cell $cell "\n$templates"]
puts "view $view: arcs merged with the AXI registers' own at [llength $merged] outputs: $merged"

# FORWARDED CLOCK
# The model gives axi_clk_out no arc, because the port sits on the clock network
# behind the divider. Without the generated clocks that path is data launched by
# clk, so a model of the core clock alone gives the arc from which the chip
# derives its axi_clk_out.
delete_generated_clock [get_clocks {axi_clk_out axi_clk}]
write_timing_model -library_name clock_out $view_dir/goby_olu_${corner}_clock_out.lib
set text [lend_arcs $text [read_model $view_dir/goby_olu_${corner}_clock_out.lib] axi_clk_out clock_out]

set handle [open $view w]
puts -nonewline $handle $text
close $handle
puts "view $view: forwarded clock arc added"

# ABSTRACT
# Written once, in the slow session. Signal pins are the routed block's own pins.
# VDD and VSS are the full M8 and M9 straps, with a bump port at each feed point
# of the bump list, and M1 to M7 are closed over the whole block. The grid's
# pin stubs on M1, M2 and M6 at the die edge are left out, because those layers are closed.
if {$corner ne "slow"} {
  exit
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc rect {x0 y0 x1 y1} {
  global dbu
  format "        RECT %.3f %.3f %.3f %.3f ;" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]
}

set lef [list "VERSION 5.8 ;" {BUSBITCHARS "[]" ;} {DIVIDERCHAR "/" ;} "UNITS" "  DATABASE MICRONS $dbu ;" "END UNITS" ""]
lappend lef "MACRO goby_olu" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN goby_olu 0 0 ;" \
  [format "  SIZE %.3f BY %.3f ;" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]] \
  "  SYMMETRY X Y ;"

# SIGNAL PINS
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend lef "  PIN [$bterm getName]" "    DIRECTION [$bterm getIoType] ;" "    USE SIGNAL ;"
  foreach bpin [$bterm getBPins] {
    lappend lef "    PORT"
    foreach box [$bpin getBoxes] {
      lappend lef "      LAYER [[$box getTechLayer] getName] ;" \
        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend lef "    END"
  }
  lappend lef "  END [$bterm getName]"
  incr signal_pins
}

# SUPPLY PINS
set handle [open $::env(TOP_VIEW_BUMPS)]
set bumps [lrange [split [string trim [read $handle]] "\n"] 2 end]
close $handle
set bump_ports 0
foreach {net_name use} {VDD POWER VSS GROUND} {
  set straps {M8 {} M9 {}}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [set layer [[$box getTechLayer] getName]] in {M8 M9}} {
        dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lappend lef "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer {M8 M9} {
    if {[llength [dict get $straps $layer]] == 0} {
      error "$net_name has no straps on $layer"
    }
    lappend lef "      LAYER $layer ;"
    foreach strap [dict get $straps $layer] {
      lappend lef [rect {*}$strap]
    }
  }
  lappend lef "    END"

  # A bump port covers the strap under the feed point, one strap width long.
  foreach row $bumps {
    lassign [split $row "\t"] net layer x y
    if {$net ne $net_name} {
      continue
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set found {}
    foreach strap [dict get $straps $layer] {
      lassign $strap x0 y0 x1 y1
      if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
        set found $strap
        break
      }
    }
    if {$found eq ""} {
      error "no $net_name strap on $layer under the feed point at $row"
    }
    lassign $found x0 y0 x1 y1
    set half [expr {($x1 - $x0) / 2}]
    lappend lef "    PORT" "      CLASS BUMP ;" "      LAYER $layer ;" \
      [rect $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]] "    END"
    incr bump_ports
  }
  lappend lef "  END $net_name"
}

# OBSTRUCTIONS
lappend lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend lef "      LAYER $layer ;" [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
lappend lef "  END" "END goby_olu" "" "END LIBRARY"

set handle [open $view_dir/goby_olu.lef w]
puts $handle [join $lef "\n"]
close $handle
puts "abstract $view_dir/goby_olu.lef: $signal_pins signal pins, $bump_ports bump ports"
