# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, some four thousand pins, and
# the bank has 245 ps for it in shift, of which the SE setup of a scan flop
# takes some 60 to 80 ps at the slow corner. Repair builds such a tree for slew
# and timing-driven placement pads it further, so after placement the repair
# buffers on scan_en are taken out and a tree is built by place, in which
# each level drives compact clusters of the level below.
set block [ord::get_db_block]
set db [ord::get_db]
set repeater_pattern {^(BUF|INV|HB)}

# REPAIR BUFFERS ON SCAN_EN
set scan_enable_net [[$block findBTerm scan_en] getNet]
set repeaters {}
set sinks {}
set queue [list [list $scan_enable_net 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp $repeater_pattern $master_name] && ![$inst isDoNotTouch]} {
      lappend repeaters $inst
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
          set output $term
        }
      }
      if {[$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inverted ^ [string match INV* $master_name]}]]
      }
    } else {
      if {$inverted} {
        utl::error FLW 161 "[$inst getName]/[[$iterm getMTerm] getName] reads scan_en inverted, which a tree of buffers cannot serve."
      }
      lappend sinks $iterm
    }
  }
}
foreach inst $repeaters {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      foreach load [$net getITerms] {
        $load disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach iterm $sinks {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect $scan_enable_net
  }
}

# CLUSTERS BY PLACE
# Loads are {iterm x y}. They are cut into columns by x, as many as keep each
# cluster about square, and each column into runs of at most size by y.
proc cluster_loads {loads size} {
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set groups [expr {($count + $size - 1) / $size}]
  set columns [expr {max(1, min($groups, round(sqrt($groups * double($width) / $height))))}]
  set per_column [expr {($count + $columns - 1) / $columns}]
  set sorted [lsort -integer -index 1 $loads]
  set clusters {}
  for {set start 0} {$start < $count} {incr start $per_column} {
    set column [lsort -integer -index 2 [lrange $sorted $start [expr {$start + $per_column - 1}]]]
    set runs [expr {([llength $column] + $size - 1) / $size}]
    set run_size [expr {([llength $column] + $runs - 1) / $runs}]
    for {set first 0} {$first < [llength $column]} {incr first $run_size} {
      lappend clusters [lrange $column $first [expr {$first + $run_size - 1}]]
    }
  }
  return $clusters
}

# Each cluster gets a buffer at its centre, and the buffers' inputs are the loads of the next level.
proc drive_clusters {block db clusters master_name level} {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 162 "Buffer $master_name is not loaded."
  }
  set inputs {}
  set index 0
  foreach cluster $clusters {
    set name "scan_en_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $inputs
}

# LEVELS
# Fan-out and buffer of each level, from the pins up. The top level drives
# what is left from a single root at its centre. The buffers are SLVT, which
# is open to logic, because every picosecond here comes off the setup of SE.
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
  }
}
set pin_count [llength $loads]
set levels {
  {12 BUFx6f_ASAP7_75t_SL  leaf}
  {8  BUFx12f_ASAP7_75t_SL trunk}
  {6  BUFx16f_ASAP7_75t_SL branch}
}
set counts {}
foreach level $levels {
  lassign $level size master name
  if {[llength $loads] <= $size} {
    break
  }
  set loads [drive_clusters $block $db [cluster_loads $loads $size] $master $name]
  lappend counts "[llength $loads] $name"
}
set root_input [lindex [drive_clusters $block $db [list $loads] BUFx16f_ASAP7_75t_SL root] 0]
[lindex $root_input 0] connect $scan_enable_net
global_connect

utl::info FLW 163 "scan_en tree over $pin_count pins: [llength $repeaters] repair buffers removed; [join $counts {, }] and one root."
