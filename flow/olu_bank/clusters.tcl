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

# Each cluster gets a buffer at its centre, named prefix_index, and the
# buffers' inputs are returned as the loads of the next level. A net never
# takes its driver's name, since a parasitics reader takes name:node for a pin.
proc drive_clusters {block db clusters master_name prefix} {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 162 "Buffer $master_name is not loaded."
  }
  set inputs {}
  set index 0
  foreach cluster $clusters {
    set name "${prefix}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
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
