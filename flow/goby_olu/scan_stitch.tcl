set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK GROUP OF A REGISTER
# A clock pin is traced back through clock gates and buffers to the mux that
# drives it. Group 0's mode mux, the AXI clock mux and the AXI divider's clock
# mux all belong to group 0.
proc clock_group { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 16 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [regexp {u_group0_mode_mux|u_axi_mux|u_divider_mux} $name] } {
      return 0
    }
    if { [regexp {g_group\\?\[(\d+)\\?\]\.u_mode_mux} $name -> group] } {
      return $group
    }
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 241 "[[$iterm getInst] getName]/CLK is not reached from a group clock mux."
}

# SCAN FLOPS BY GROUP
set flops {}
set other_groups {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL" } {
    continue
  }
  lassign [$inst getLocation] x y
  set group [clock_group [$inst findITerm CLK]]
  if { $group == 0 } {
    lappend flops [list $inst $x $y]
  } else {
    lappend other_groups [list $inst $group]
  }
}

# TOP CHAINS
# The partitions' chains take the first scan ports and the top's own follow.
set bank_chains 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "olu_bank" } {
    foreach mterm [$master getMTerms] {
      if { [string match {scan_in\[*\]} [$mterm getName]] } {
        incr bank_chains
      }
    }
  }
}
set port_count 0
while { [$block findBTerm "scan_in\[$port_count\]"] ne "NULL" } {
  incr port_count
}
set first_chain $bank_chains
set chain_count [expr { $port_count - $bank_chains }]
set flop_count [expr { [llength $flops] + [llength $other_groups] }]
if { $chain_count <= 0 || [llength $flops] == 0 } {
  utl::error FLW 242 "$chain_count top scan ports and [llength $flops] group 0 scan flops: nothing to stitch."
}
set longest [expr { ($flop_count + $chain_count - 1) / $chain_count }]
if { $longest > $::env(TOP_SCAN_MAX_FLOPS) } {
  utl::error FLW 243 "$flop_count flops need chains of $longest on $chain_count ports, over $::env(TOP_SCAN_MAX_FLOPS)."
}

# STRIPES BY PLACE
# Stripe k is the k-th group of flops from the west, equal counts to within one.
# Inside a stripe the chain runs down the west half and back up the east half.
set flops [lsort -integer -index 1 $flops]
set group0_count [llength $flops]
set stripes {}
set start 0
for { set stripe 0 } { $stripe < $chain_count } { incr stripe } {
  set size [expr { $group0_count / $chain_count + ($stripe < $group0_count % $chain_count ? 1 : 0) }]
  set members [lrange $flops $start [expr { $start + $size - 1 }]]
  incr start $size
  set half [expr { ($size + 1) / 2 }]
  set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr { $half - 1 }]]]
  set up [lsort -integer -increasing -index 2 [lrange $members $half end]]
  lappend stripes [lmap item [concat $down $up] { lindex $item 0 }]
}

# STRIPES TO PORTS
# The pin constraints deal chain i of the top to pin region i mod 4. Stripes go
# west to east over the regions in the order of their channels, so that each
# chain's ports lie near its flops.
set region_order $::env(TOP_SCAN_REGION_ORDER)
set chains_of_region {}
foreach region $region_order {
  set members {}
  for { set chain $region } { $chain < $chain_count } { incr chain [llength $region_order] } {
    lappend members $chain
  }
  lappend chains_of_region $members
}
set stripe_chain {}
foreach members $chains_of_region {
  lappend stripe_chain {*}$members
}
if { [llength $stripe_chain] != $chain_count } {
  utl::error FLW 244 "TOP_SCAN_REGION_ORDER covers [llength $stripe_chain] of $chain_count chains."
}
set chains [lrepeat $chain_count {}]
for { set stripe 0 } { $stripe < $chain_count } { incr stripe } {
  lset chains [lindex $stripe_chain $stripe] [lindex $stripes $stripe]
}

# STITCH
# The AXI clock divider's output feeds the AXI clock mux, directly or through
# an inverter, and repairs leave such nets alone. Its scan output goes through a
# buffer of its own, kept from buffer removal, so that the hold repair can pad the
# link to the next flop.
proc output_net { block inst } {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $output connect $net
  }
  set reaches_mux 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if { [string match {u_clock_reset.*mux*} [$load getName]] } {
      set reaches_mux 1
    } elseif { [regexp {^(INV|BUF)} [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL" } {
      foreach next [[[$load findITerm Y] getNet] getITerms] {
        if { [string match {u_clock_reset.*mux*} [[$next getInst] getName]] } {
          set reaches_mux 1
        }
      }
    }
  }
  if { $reaches_mux } {
    set name "scan_buffer_[incr ::scan_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_SCAN_BUFFER_CELL)] $name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    $buffer setDoNotTouch 1
  }
  return $net
}

if { [llength $other_groups] > $chain_count } {
  utl::error FLW 245 "[llength $other_groups] scan flops outside group 0, more than the $chain_count chains can end with."
}
set ::scan_buffers 0
set latch_master [$db findMaster $::env(TOP_SCAN_LOCKUP_CELL)]
set chain_file [open $::env(TOP_SCAN_CHAIN_FILE) w]
puts $chain_file "# Generated by flow/goby_olu/scan_stitch.tcl after the first global placement. Do not edit."
puts $chain_file "chain\tposition\tinstance"
set latches 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [expr { $first_chain + $chain }]
  set previous_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set previous_clock NULL
  set position 0
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SI] connect $previous_net
    set previous_net [output_net $block $inst]
    set previous_clock [[$inst findITerm CLK] getNet]
    puts $chain_file "$port\t$position\t[$inst getName]"
    incr position
  }

  # A register of another group ends a chain, behind a latch that is open while
  # group 0's clock is low. It holds the last group 0 bit through the high
  # phase, in which the later groups shift.
  if { $chain < [llength $other_groups] } {
    lassign [lindex $other_groups $chain] inst group
    set latch [odb::dbInst_create $block $latch_master "scan_lockup_$port"]
    lassign [$inst getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect $previous_clock
    set latch_net [odb::dbNet_create $block "scan_lockup_${port}_q"]
    [$latch findITerm Q] connect $latch_net
    [$inst findITerm SI] connect $latch_net
    set previous_net [output_net $block $inst]
    puts $chain_file "$port\t$position\t[$latch getName]"
    puts $chain_file "$port\t[expr { $position + 1 }]\t[$inst getName]"
    incr latches
  }

  # The RTL ties every scan output low. The tie cell goes once it drives nothing.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if { $tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1 } {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}
close $chain_file

set sizes [lmap members $chains { llength $members }]
utl::info FLW 246 [format "Stitched %d group 0 flops into chains %d to %d of %d to %d flops, %d flops of other groups behind lockup latches." \
  $group0_count $first_chain [expr { $first_chain + $chain_count - 1 }] \
  [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] $latches]
