read_db $::env(VIEW_ODB)
read_lef -library $::env(VIEW_LEF)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster goby_olu]
if {$master eq "NULL"} {
  puts "LEF miss: no macro goby_olu"
  exit 1
}

proc shapes {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort $found
}

# OUTLINE
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  puts "LEF miss: size [$master getWidth] x [$master getHeight] against the die [$die dx] x [$die dy]"
}
puts "LEF class [$master getType]"
puts "LEF size_um [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"

# SIGNAL PINS
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    puts "LEF miss: no pin $name"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    puts "LEF miss: $name is [$mterm getIoType], the layout's pin [$bterm getIoType]"
  }
  set drawn {}
  foreach bpin [$bterm getBPins] {
    lappend drawn {*}[shapes [$bpin getBoxes]]
  }
  set written {}
  foreach mpin [$mterm getMPins] {
    lappend written {*}[shapes [$mpin getGeometry]]
  }
  if {[lsort $drawn] ne [lsort $written]} {
    puts "LEF miss: $name has [lsort $written], the layout [lsort $drawn]"
  }
  incr signal_pins
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    puts "LEF miss: pin [$mterm getName] is not in the layout"
  }
}
puts "LEF signal_pins $signal_pins"

# SUPPLY PINS
# The first port holds the straps, every further one a single bump rectangle on M9
# that covers one feed point of the bump list.
set handle [open $::env(VIEW_BUMPS)]
set bumps [lrange [split [string trim [read $handle]] "\n"] 2 end]
close $handle
foreach {net_name use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net_name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    puts "LEF miss: no $use pin $net_name"
    continue
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set mpins [$mterm getMPins]
  if {[lsort [shapes [[lindex $mpins 0] getGeometry]]] ne [lsort $straps]} {
    puts "LEF miss: $net_name straps differ from the layout's M8 and M9 straps"
  }
  set ports [lrange $mpins 1 end]
  set points [lmap row $bumps {
    lassign [split $row "\t"] net layer x y
    if {$net ne $net_name} continue
    list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }]
  if {[llength $ports] != [llength $points]} {
    puts "LEF miss: $net_name has [llength $ports] bump ports for [llength $points] feed points"
  }
  foreach port $ports point $points {
    if {$port eq "" || $point eq ""} {
      break
    }
    lassign $point x y
    lassign [lindex [shapes [$port getGeometry]] 0] layer x0 y0 x1 y1
    if {$layer ne "M9" || $x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      puts "LEF miss: $net_name bump port $layer $x0 $y0 $x1 $y1 misses the feed point $x $y"
    }
  }
  puts "LEF supply_$net_name straps [llength $straps] bump_ports [llength $ports] feed_points [llength $points]"
}

# OBSTRUCTIONS
set closed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
    lappend closed $layer
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $closed} {
    puts "LEF miss: $layer is not closed over the block"
  }
}
foreach layer {M8 M9} {
  if {$layer in $closed} {
    puts "LEF miss: $layer is closed over the block"
  }
}
puts "LEF closed_layers [lsort -unique $closed]"
puts "LEF DONE"
