set block [ord::get_db_block]
source [file join [file dirname [info script]] .. common spare_names.tcl]

# CELL KINDS
# Repairs put buffers and pairs of inverters on scan links, and both count here.
proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_scan_flop { inst } {
  return [expr { [$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL" }]
}

proc is_lockup { inst } {
  return [string match DLL* [[$inst getMaster] getName]]
}

proc is_bterm { object } {
  return [string match *dbBTerm* $object]
}

# Loads of a net, followed through the buffers and inverters that repairs put in.
proc loads_through_buffers { net } {
  set loads {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] && ![$inst isDoNotTouch] } {
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
    lappend loads {*}[$net getBTerms]
  }
  return $loads
}

# A flop's scan data leaves on QN, or on the buffer that keeps the AXI
# divider's output apart from the clock mux. Repair may put a buffer of its own
# ahead of that one.
proc scan_output_net { inst } {
  set output [[$inst findITerm QN] getNet]
  set queue [list $output]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [string match scan_buffer_* [$load getName]] } {
        return [[$load findITerm Y] getNet]
      }
      if { [regexp {^(BUF|HB)} [[$load getMaster] getName]] && ![$load isDoNotTouch] } {
        lappend queue [[$load findITerm Y] getNet]
      }
    }
  }
  return $output
}

proc next_scan_pin { net port } {
  set found {}
  foreach load [loads_through_buffers $net] {
    if { [is_bterm $load] } {
      if { [$load getName] eq "scan_out\[$port\]" } {
        lappend found $load
      }
      continue
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if { $pin eq "SI" && [is_spare_register $inst] } {
      utl::error FLW 306 "Chain $port reaches the spare register [$inst getName]."
    }
    if { ($pin eq "SI" && [is_scan_flop $inst]) || ($pin eq "D" && [is_lockup $inst]) } {
      lappend found $load
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 301 "Chain $port: [llength $found] scan pins behind net [$net getName]."
  }
  return [lindex $found 0]
}

# The pin nearest the chain's last flop on the way to the scan output port,
# through the buffers that serve the port alone.
proc port_end_pin { bterm } {
  set pin $bterm
  while { 1 } {
    set net [$pin getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2 } {
      break
    }
    set pin [$inst findITerm A]
  }
  return $pin
}

# SPARE REGISTERS
# The spare flops stay off the chains, one in every spare island. Their QN has
# no net, so the chains are traced without them.
set spares [spare_registers $block]
if { [llength [dict get $spares faults]] > 0 } {
  utl::error FLW 305 "Spare registers: [join [dict get $spares faults] {; }]."
}
utl::info FLW 307 "[llength [dict get $spares registers]] spare registers in [dict get $spares islands] islands left off the chains."

# OLD CHAINS
# The partitions' chains take the first scan ports. Each top chain is traced from its scan input port to its scan output port. The
# ends stay: the net that fed the first scan input, and the pin that took the
# last scan output (a lockup latch, or the scan output port's buffer).
set bank_chains 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach mterm [[$inst getMaster] getMTerms] {
      if { [string match {scan_in\[*\]} [$mterm getName]] } {
        incr bank_chains
      }
    }
  }
}
set chain_ports {}
for { set port $bank_chains } { [$block findBTerm "scan_in\[$port\]"] ne "NULL" } { incr port } {
  lappend chain_ports $port
}

set chains [dict create]
set flops {}
foreach port $chain_ports {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set members {}
  set tail {}
  while { 1 } {
    set pin [next_scan_pin $net $port]
    if { [is_bterm $pin] } {
      set end_pin [port_end_pin $pin]
      break
    }
    set inst [$pin getInst]
    if { [is_lockup $inst] } {
      set tail [list $inst [[next_scan_pin [[$inst findITerm Q] getNet] $port] getInst]]
      set end_pin $pin
      break
    }
    if { [llength $members] == 0 } {
      set first_net [$pin getNet]
    }
    lappend members $inst
    set net [scan_output_net $inst]
  }
  if { [llength $members] == 0 } {
    utl::error FLW 302 "Chain $port holds no flop of group 0."
  }
  set total_x 0.0
  foreach inst $members {
    set total_x [expr { $total_x + [lindex [$inst getLocation] 0] }]
  }
  dict set chains $port [dict create size [llength $members] tail $tail first_net $first_net end_pin $end_pin \
    x [expr { $total_x / [llength $members] }]]
  lappend flops {*}$members
}

# CLOCK TREE ABOVE THE FLOPS
# Each flop hangs on its leaf clock net. A net's parent is the net at the input
# of its driver, through buffers and clock gates, up to a clock mux.
proc parent_net { net } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [regexp {^(BUF|HB)} $master] } {
    return [[$inst findITerm A] getNet]
  }
  if { [string match ICG* $master] } {
    return [[$inst findITerm CLK] getNet]
  }
  return ""
}

namespace eval scan_tree {
  variable children [dict create]
  variable sinks [dict create]
  variable centres [dict create]
  variable order {}
  variable cursor {0 0}
}
set roots {}
foreach inst $flops {
  set net [[$inst findITerm CLK] getNet]
  dict lappend scan_tree::sinks $net $inst
  while { 1 } {
    set parent [parent_net $net]
    if { $parent eq "" } {
      if { $net ni $roots } {
        lappend roots $net
      }
      break
    }
    if { [dict exists $scan_tree::children $parent] && $net in [dict get $scan_tree::children $parent] } {
      break
    }
    dict lappend scan_tree::children $parent $net
    set net $parent
  }
}

# Centre of the flops below each net, with their count.
proc scan_tree::centre { net } {
  variable children
  variable sinks
  variable centres
  if { [dict exists $centres $net] } {
    return [dict get $centres $net]
  }
  set x 0.0
  set y 0.0
  set count 0
  if { [dict exists $sinks $net] } {
    foreach inst [dict get $sinks $net] {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr { $x + $inst_x }]
      set y [expr { $y + $inst_y }]
      incr count
    }
  }
  if { [dict exists $children $net] } {
    foreach child [dict get $children $net] {
      lassign [centre $child] child_x child_y child_count
      set x [expr { $x + $child_x * $child_count }]
      set y [expr { $y + $child_y * $child_count }]
      incr count $child_count
    }
  }
  set result [list [expr { $x / $count }] [expr { $y / $count }] $count]
  dict set centres $net $result
  return $result
}

# Index of the point nearest the cursor.
proc scan_tree::nearest { points } {
  variable cursor
  lassign $cursor cursor_x cursor_y
  set best 0
  set best_distance ""
  set index 0
  foreach point $points {
    lassign $point x y
    set distance [expr { abs($x - $cursor_x) + abs($y - $cursor_y) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# FLOP ORDER
# The tree is walked depth first. Below each net the flops come first, nearest
# to the last one taken, then the branches, nearest centre first, with the trunk
# continuing last. Flops that share a leaf net are thus neighbours in the order,
# and the leaf nets follow one another as the tree joins them.
proc scan_tree::walk { net } {
  variable children
  variable sinks
  variable order
  variable cursor
  if { [dict exists $sinks $net] } {
    set left [dict get $sinks $net]
    while { [llength $left] > 0 } {
      set best [nearest [lmap inst $left { $inst getLocation }]]
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order $inst
      set cursor [$inst getLocation]
    }
  }
  if { ![dict exists $children $net] } {
    return
  }
  set branches {}
  set trunks {}
  foreach child [dict get $children $net] {
    if { [string match trunk_* [[[$child getFirstOutput] getInst] getName]] } {
      lappend trunks $child
    } else {
      lappend branches $child
    }
  }
  while { [llength $branches] > 0 } {
    set best [nearest [lmap child $branches { centre $child }]]
    set child [lindex $branches $best]
    set branches [lreplace $branches $best $best]
    walk $child
  }
  foreach child $trunks {
    walk $child
  }
}

set root_order [lsort -real -index 1 [lmap root $roots { list $root [lindex [scan_tree::centre $root] 0] }]]
foreach item $root_order {
  scan_tree::walk [lindex $item 0]
}
set order $scan_tree::order
if { [llength $order] != [llength $flops] } {
  utl::error FLW 303 "The tree walk met [llength $order] of [llength $flops] scan flops."
}

# NEW CHAINS
# The order is cut into pieces of the old chains' lengths. The old chains, from
# west to east, take the pieces in turn, so each chain keeps its ports, its
# length and its place in the die.
set ports_by_x [lmap item [lsort -real -index 1 [lmap port $chain_ports { list $port [dict get $chains $port x] }]] {
  lindex $item 0
}]
proc pin_distance { inst bterm } {
  lassign [$inst getLocation] x y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr { abs($x - [$box xCenter]) + abs($y - [$box yCenter]) }]
}

# A piece runs whichever way puts its ends nearer its ports.
set divider [axi_divider $block]
set start 0
set reversed 0
foreach port $ports_by_x {
  set size [dict get $chains $port size]
  set members [lrange $order $start [expr { $start + $size - 1 }]]
  incr start $size
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set forward [expr { [pin_distance [lindex $members 0] $scan_in] + [pin_distance [lindex $members end] $scan_out] }]
  set backward [expr { [pin_distance [lindex $members end] $scan_in] + [pin_distance [lindex $members 0] $scan_out] }]
  if { $backward < $forward } {
    set members [lreverse $members]
    incr reversed
  }

  # The AXI divider is clocked ahead of the other registers on purpose, so it
  # must not start or end a chain, where it would sit on a port's path.
  set position [lsearch -exact $members $divider]
  if { $position == 0 } {
    set members [concat [lrange $members 1 1] [lrange $members 0 0] [lrange $members 2 end]]
  } elseif { $position >= 0 && $position == [llength $members] - 1 } {
    set members [concat [lrange $members 0 end-2] [lrange $members end end] [lrange $members end-1 end-1]]
  }
  dict set chains $port members $members
}

# REWIRING
# Every scan input of the top's flops is taken off its net first. Buffers left
# driving nothing go, so that no repair buffer of an old link stays behind. The
# AXI divider is kept from repairs, and is freed here only while it is rewired.
set kept {}
foreach inst $flops {
  if { [$inst isDoNotTouch] } {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
set old_nets {}
foreach inst $flops {
  set iterm [$inst findITerm SI]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
}
foreach port $chain_ports {
  set end_pin [dict get $chains $port end_pin]
  lappend old_nets [$end_pin getNet]
  $end_pin disconnect
}

set links 0
set same_leaf 0
foreach port $chain_ports {
  set members [dict get $chains $port members]
  set net [dict get $chains $port first_net]
  set previous ""
  foreach inst $members {
    [$inst findITerm SI] connect $net
    if { $previous ne "" } {
      incr links
      if { [[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet] } {
        incr same_leaf
      }
    }
    set net [scan_output_net $inst]
    set previous $inst
  }
  set end_pin [dict get $chains $port end_pin]
  $end_pin connect $net
  set tail [dict get $chains $port tail]
  if { [llength $tail] > 0 } {
    set latch_clock [[lindex $tail 0] findITerm CLK]
    $latch_clock disconnect
    $latch_clock connect [[$previous findITerm CLK] getNet]
  }
}

foreach inst $kept {
  $inst setDoNotTouch 1
}

set removed 0
while { [llength $old_nets] > 0 } {
  set old_nets [lassign $old_nets net]
  if { [llength [$net getBTerms]] > 0 } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  set driver [$net getFirstOutput]
  if { $loads > 0 || $driver eq "NULL" } {
    continue
  }
  set inst [$driver getInst]
  if { ![is_buffer $inst] || [$inst isDoNotTouch] } {
    continue
  }
  lappend old_nets [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}

# CHAIN TABLE
set chain_file [open $::env(TOP_SCAN_CHAIN_FILE) w]
puts $chain_file "# Generated by flow/goby_olu/scan_restitch.tcl after the clock tree. Do not edit."
puts $chain_file "chain\tposition\tinstance"
foreach port [lsort -integer $chain_ports] {
  set position 0
  foreach inst [concat [dict get $chains $port members] [dict get $chains $port tail]] {
    puts $chain_file "$port\t$position\t[$inst getName]"
    incr position
  }
}
close $chain_file

utl::info FLW 304 [format "Restitched %d flops on %d leaf clock nets into %d chains (%d run backwards): %d of %d links on one leaf net, %d buffers of old links removed." \
  [llength $flops] [dict size $scan_tree::sinks] [llength $chain_ports] $reversed $same_leaf $links $removed]
