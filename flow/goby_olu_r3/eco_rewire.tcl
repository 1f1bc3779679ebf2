read_db $::env(R3_SOURCE_ODB)
set block [ord::get_db_block]
set out_dir $::env(R3_ECO_DIR)

# Names are compared as the netlist and the plan write them, without the database's escapes.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pin_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name [expr {$net eq "NULL" ? "" : [plain [$net getName]]}]
      dict set record "[plain [$inst getName]]\t[[$iterm getMTerm] getName]" $name
    }
  }
  return $record
}

proc cell_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [plain [$inst getName]] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                        [$inst getPlacementStatus]]
  }
  return $record
}

proc dont_touch_spares {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
      incr count
    }
  }
  return $count
}

# FIX PLAN
set plan {}
set handle [open $::env(R3_PLAN)]
gets $handle header
while {[gets $handle line] >= 0} {
  lappend plan [split $line "\t"]
}
close $handle
if {[llength $plan] == 0} {
  utl::error FLW 321 "r3: the fix plan is empty."
}

set pins_before [pin_record]
set cells_before [cell_record]
set dont_touch_before [dont_touch_spares]

# CELLS AND TIE NETS THAT THE FIX USES
# Only these lose dont_touch, and only while they are rewired. No repair runs in this
# session.
set used_cells {}
set tie_nets {}
foreach row $plan {
  lassign $row instance pin net kind
  if {[string match spare_* $instance]} {
    lappend used_cells $instance
    set tie [dict get $pins_before "$instance\t$pin"]
    if {[string match spare_*_lo $tie]} {
      lappend tie_nets $tie
    }
  }
  if {$kind eq "tie"} {
    lappend tie_nets $net
  }
}
set used_cells [lsort -unique $used_cells]
set tie_nets [lsort -unique $tie_nets]
foreach name $used_cells {
  [$block findInst $name] setDoNotTouch 0
}
foreach name $tie_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# REWIRING
foreach row $plan {
  lassign $row instance pin net kind
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 322 "r3: no instance $instance."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 323 "r3: $instance has no pin $pin."
  }
  set target [$block findNet $net]
  if {$target eq "NULL"} {
    if {$kind ni {output tie}} {
      utl::error FLW 324 "r3: net $net of $instance/$pin does not exist and is not driven by the fix."
    }
    set target [odb::dbNet_create $block $net]
    $target setSigType SIGNAL
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $target
}

foreach name $used_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $tie_nets {
  [$block findNet $name] setDoNotTouch 1
}
set dont_touch_after [dont_touch_spares]
if {$dont_touch_after != $dont_touch_before} {
  utl::error FLW 325 "r3: $dont_touch_after spares are dont_touch after the fix, $dont_touch_before before."
}
puts "r3 dont_touch spares: $dont_touch_before before, $dont_touch_after after, [llength $used_cells] cells and [llength $tie_nets] tie nets cleared and set again"

# CHANGED PINS
# Exactly the pins of the plan may change their net, and no cell may change.
set planned [dict create]
foreach row $plan {
  dict set planned "[lindex $row 0]\t[lindex $row 1]" [lindex $row 2]
}
set pins_after [pin_record]
set changed_nets {}
dict for {key net} $pins_after {
  set old [dict get $pins_before $key]
  if {$old eq $net} {
    continue
  }
  if {![dict exists $planned $key] || [dict get $planned $key] ne $net} {
    utl::error FLW 326 "r3: pin [string map {"\t" /} $key] moved from net '$old' to '$net' outside the plan."
  }
  foreach name [list $old $net] {
    if {$name ne ""} {
      lappend changed_nets $name
    }
  }
}
dict for {key net} $planned {
  if {[dict get $pins_after $key] ne $net} {
    utl::error FLW 327 "r3: pin [string map {"\t" /} $key] is not on $net."
  }
}
if {[dict size $pins_after] != [dict size $pins_before]} {
  utl::error FLW 328 "r3: the count of cell pins changed."
}
if {[cell_record] ne $cells_before} {
  utl::error FLW 329 "r3: a cell was added, removed, resized or moved."
}
set changed_nets [lsort -unique $changed_nets]

# RECORDS
set handle [open $out_dir/changed_nets.txt w]
puts $handle [join $changed_nets "\n"]
close $handle

set handle [open $out_dir/rewired.tsv w]
puts $handle "instance\tpin\tnet"
foreach row $plan {
  lassign $row instance pin net kind
  if {[string match spare_* $instance]} {
    puts $handle "$instance\t$pin\t$net"
  }
}
close $handle
puts "r3 changed nets: [llength $changed_nets]"
puts "r3 rewired spare pins: [llength [lsearch -all $plan {spare_*}]]"

write_def $out_dir/patched.def
