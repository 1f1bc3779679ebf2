set block [ord::get_db_block]

# FIRST PLACEMENT
# Every pin is fixed, so the flow skips its own placement at this step. This
# quick one gives the flops the places that the chains are ordered by.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon]
}

# SCAN FLOPS AND PORTS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set flop_count [llength $flops]
if {$chain_count == 0 || $flop_count == 0} {
  utl::error FLW 141 "$chain_count scan inputs and $flop_count scan flops: nothing to stitch."
}
set longest [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$longest > $::env(BANK_SCAN_MAX_FLOPS)} {
  utl::error FLW 142 "$flop_count flops need chains of $longest on $chain_count scan inputs, over $::env(BANK_SCAN_MAX_FLOPS)."
}

# ORDER BY PLACE
# Chain k takes the k-th vertical stripe of flops from the west, with equal
# counts to within one. Inside a stripe it runs down the west half and back
# up the east half, so both of its ends lie near the north edge.
set flops [lsort -integer -index 1 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
  set stripe [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {($size + 1) / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 2 [lrange $stripe $half end]]
  lappend chains [lmap item [concat $down $up] {lindex $item 0}]
}

# STITCH
proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}
set chain_file [open $::env(BANK_SCAN_CHAIN_FILE) w]
puts $chain_file "chain\tposition\tinstance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block $inst]
    puts $chain_file "$chain\t$position\t[$inst getName]"
    incr position
  }

  # The RTL ties every scan output low. The tie cell goes once it drives nothing.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
  }
}
close $chain_file

set sizes [lmap chain $chains {llength $chain}]
utl::info FLW 143 "Stitched $flop_count flops into $chain_count chains of [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes]."
