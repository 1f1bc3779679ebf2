source [file join [file dirname [info script]] clock_nets.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set pad_master [$db findMaster $::env(TOP_PAD_CELL)]

# TAP ARRIVALS
# A tap's arrival is the mean over its sinks at the slow corner. Partition pins
# count with the partition's own tree, and the divider tap with the AXI clock's
# registers behind it. The forwarded clock's buffer is balanced to those
# registers, not to the core clock.
proc tap_arrival { block tap_name kind } {
  set tap [$block findInst $tap_name]
  if { $kind eq "gate" } {
    set sinks [clock_sinks [[$tap findITerm GCLK] getNet]]
  } elseif { $kind eq "divider" } {
    set sinks [clock_sinks [[[axi_clock_mux $block] findITerm Y] getNet]]
  } else {
    set sinks [clock_sinks [[$tap findITerm Y] getNet]]
  }
  set total 0.0
  set low {}
  set high {}
  foreach iterm $sinks {
    set arrival [pin_arrival $iterm]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set arrival [expr { $arrival + $::env(TOP_BANK_CLOCK_LATENCY_PS) }]
    }
    set total [expr { $total + $arrival }]
    if { $low eq "" || $arrival < $low } {
      set low $arrival
    }
    if { $high eq "" || $arrival > $high } {
      set high $arrival
    }
  }
  if { [llength $sinks] == 0 } {
    utl::error FLW 281 "Tap $tap_name has no clock sinks."
  }
  return [list [expr { $total / [llength $sinks] }] $low $high [llength $sinks]]
}

# PADDING CHAINS
# Stages go in just ahead of the padded cell's input, and come out from there.
proc pad_change { block master inst_name count { pin_name "" } } {
  set inst [$block findInst $inst_name]
  if { $pin_name ne "" } {
    set input [$inst findITerm $pin_name]
  } else {
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
  }
  lassign [$inst getLocation] x y
  for { set i 0 } { $i < $count } { incr i } {
    set net [$input getNet]
    set pad [odb::dbInst_create $block $master "clock_pad_$::clock_pad_index"]
    set pad_net [odb::dbNet_create $block "clock_pad_${::clock_pad_index}_net"]
    incr ::clock_pad_index
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    [$pad findITerm Y] connect $pad_net
    $input disconnect
    $input connect $pad_net
  }
  for { set i 0 } { $i > $count } { incr i -1 } {
    set driver [[[$input getNet] getFirstOutput] getInst]
    if { ![string match clock_pad_* [$driver getName]] } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    set pad_net [$input getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $pad_net
    $input connect $upstream
  }
}

proc measure { block taps } {
  set result [dict create]
  foreach tap $taps {
    lassign $tap name kind
    dict set result $name [tap_arrival $block $name $kind]
  }
  dict set result axi_out [list [get_property [get_ports axi_clk_out] arrival_max_rise] 0 0 1]
  return $result
}

# BALANCE TO THE LATEST TAP
# Every tap and gate is padded to the latest one's mean arrival before padding,
# and the forwarded AXI clock to the mean of the AXI registers plus a lag. The
# stage delay is learnt from the first pass. The target stays put, so later
# passes take stages out where a pass went past it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_pad_index 0
set stage_delay $::env(TOP_PAD_STAGE_PS)
# Points that get padding: the register, partition and divider taps, and every
# clock gate on its own. The gate taps themselves stay unpadded.
set taps {}
foreach tap [clock_taps $block] {
  if { [lindex $tap 1] ne "gates" } {
    lappend taps $tap
  }
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend taps [list [$inst getName] gate 0]
  }
}
set added [dict create]

# STATIONS
# The register tap and the gate tap of a trunk station share the padding that
# all their branches need, in one chain ahead of both taps, so that registers on
# either side share the tree down to the taps. Each branch, the register tap or
# a clock gate, then gets only what it needs beyond that chain.
proc gate_tap { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set inst [[$net getFirstOutput] getInst]
    if { [string match tap_*_gates [$inst getName]] } {
      return $inst
    }
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 288 "[[$iterm getInst] getName] is not reached from a gate tap."
}

set stations [dict create]
set stations_taps [dict create]
foreach tap $taps {
  lassign $tap name kind
  if { $kind eq "registers" } {
    set tap_inst [$block findInst $name]
  } elseif { $kind eq "gate" } {
    set tap_inst [gate_tap [[$block findInst $name] findITerm CLK]]
  } else {
    continue
  }
  set station [[[$tap_inst findITerm A] getNet] getName]
  dict lappend stations $station $name
  if { ![dict exists $stations_taps $station] || $tap_inst ni [dict get $stations_taps $station] } {
    dict lappend stations_taps $station $tap_inst
  }
}

# Stages go in between the station's net and the inputs of its taps.
proc share_chain { block master station_name tap_insts count } {
  set net [$block findNet $station_name]
  lassign [[lindex $tap_insts 0] getLocation] x y
  for { set i 0 } { $i < $count } { incr i } {
    set stage [odb::dbInst_create $block $master "clock_share_$::clock_share_index"]
    set stage_net [odb::dbNet_create $block "clock_share_${::clock_share_index}_net"]
    incr ::clock_share_index
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $stage_net
    set net $stage_net
  }
  foreach tap_inst $tap_insts {
    set input [$tap_inst findITerm A]
    $input disconnect
    $input connect $net
  }
}
set ::clock_share_index 0
set shared [dict create]

# The forwarded clock's buffer is whichever cell drives the port by now, because
# placement may have swapped the RTL's buffer for a port buffer.
set out_buffer [[[[$block findBTerm axi_clk_out] getNet] getFirstOutput] getInst]
if { ![regexp {^BUF} [[$out_buffer getMaster] getName]] } {
  utl::error FLW 285 "axi_clk_out is driven by [$out_buffer getName], which is not a buffer."
}
set out_buffer [$out_buffer getName]

for { set pass 0 } { $pass < $::env(TOP_PAD_PASSES) } { incr pass } {
  set arrivals [measure $block $taps]
  if { $pass == 0 } {
    set target 0.0
    foreach tap $taps {
      set mean [lindex [dict get $arrivals [lindex $tap 0]] 0]
      set target [expr { max($target, $mean) }]
    }
  }

  set changes 0
  set counts [dict create]
  foreach tap $taps {
    set name [lindex $tap 0]
    set need [expr { $target - [lindex [dict get $arrivals $name] 0] }]
    dict set counts $name [expr { round($need / $stage_delay) }]
  }
  if { $pass == 0 } {
    dict for { station branches } $stations {
      set common [tcl::mathfunc::min {*}[lmap name $branches { dict get $counts $name }]]
      if { $common <= 0 } {
        continue
      }
      share_chain $block $pad_master $station [dict get $stations_taps $station] $common
      dict set shared $station $common
      incr changes $common
      foreach name $branches {
        dict incr counts $name [expr { -$common }]
        dict incr added $name $common
      }
    }
  }
  foreach tap $taps {
    set name [lindex $tap 0]
    set count [dict get $counts $name]
    if { $count != 0 } {
      pad_change $block $pad_master $name $count
      dict incr added $name $count
      incr changes [expr { abs($count) }]
    }
  }
  set need [expr { [lindex [dict get $arrivals tap_g0_divider] 0] + $::env(TOP_FORWARDED_CLOCK_LAG_PS) \
    - [lindex [dict get $arrivals axi_out] 0] }]
  set count [expr { round($need / $stage_delay) }]
  if { $count != 0 } {
    pad_change $block $pad_master $out_buffer $count
    dict incr added $out_buffer $count
    incr changes [expr { abs($count) }]
  }
  utl::info FLW 282 [format "Clock padding pass %d: target %.1f ps, %d stages changed." $pass $target $changes]
  if { $changes == 0 } {
    break
  }
  detailed_placement
  estimate_parasitics -placement

  # Stage delay from this pass: the mean gain of the padded taps per stage.
  if { $pass == 0 } {
    set after [measure $block $taps]
    set gain 0.0
    set stages 0
    dict for { name count } $added {
      if { $name eq $out_buffer || $count < 2 } {
        continue
      }
      set before_mean [lindex [dict get $arrivals $name] 0]
      set after_mean [lindex [dict get $after $name] 0]
      set gain [expr { $gain + $after_mean - $before_mean }]
      incr stages $count
    }
    if { $stages > 0 && $gain > 0 } {
      set stage_delay [expr { $gain / $stages }]
    }
    utl::info FLW 283 [format "Clock padding: %.1f ps a stage of %s." $stage_delay $::env(TOP_PAD_CELL)]
  }
}

# AXI CLOCK IN THE SCAN MODES
# In the scan modes the AXI clock mux takes the divider's tap straight, without
# the divider and its inverter. That input first gets as many stages as those
# two take in func. The scan clock is then traced for a moment, with the mode
# pins as in capture, and the stages are set so that the AXI registers meet the
# mean of the other registers there too. The flow constraints are read again
# after this.
set axi_mux [axi_clock_mux $block]
set divider_delay [expr { [get_property [get_pins "[$axi_mux getName]/B1"] arrival_max_rise] \
  - [get_property [get_pins tap_g0_divider/Y] arrival_max_rise] }]
set axi_scan_stages [expr { max(0, round($divider_delay / $stage_delay)) }]
$axi_mux setDoNotTouch 0
pad_change $block $pad_master [$axi_mux getName] $axi_scan_stages A1
detailed_placement
estimate_parasitics -placement

proc mean_arrival { sinks } {
  set total 0.0
  foreach iterm $sinks {
    set total [expr { $total + [pin_arrival $iterm] }]
  }
  return [expr { $total / [llength $sinks] }]
}
set axi_sinks [clock_sinks [[$axi_mux findITerm Y] getNet]]
set core_sinks {}
foreach tap $taps {
  lassign $tap name kind
  if { $kind in {registers gate} } {
    foreach iterm [clock_sinks [[[$block findInst $name] findITerm [expr { $kind eq "gate" ? "GCLK" : "Y" }]] getNet]] {
      if { ![[[$iterm getInst] getMaster] isBlock] } {
        lappend core_sinks $iterm
      }
    }
  }
}
delete_generated_clock [get_clocks {axi_clk axi_clk_out}]
unset_case_analysis [get_ports {scan_mode scan_clk0}]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
create_clock -name scan_probe -period 10000 [get_ports scan_clk0]
set_propagated_clock [get_clocks scan_probe]
set scan_gap [expr { [mean_arrival $core_sinks] - [mean_arrival $axi_sinks] }]
set correction [expr { round($scan_gap / $stage_delay) }]
pad_change $block $pad_master [$axi_mux getName] $correction A1
incr axi_scan_stages $correction
$axi_mux setDoNotTouch 1
detailed_placement
estimate_parasitics -placement
set scan_gap_after [expr { [mean_arrival $core_sinks] - [mean_arrival $axi_sinks] }]

# The divider hangs on a clock mux of its own, which passes the early tap in
# func. Its scan input gets stages until the divider meets the mean of the
# other registers in capture too, where it is a plain scan register of group 0.
set divider_mux [divider_clock_mux $block]
set divider_sinks [clock_sinks [[$divider_mux findITerm Y] getNet]]
$divider_mux setDoNotTouch 0
set divider_gap [expr { [mean_arrival $core_sinks] - [mean_arrival $divider_sinks] }]
set divider_stages 0
for { set pass 0 } { $pass < 2 } { incr pass } {
  set count [expr { round($divider_gap / $stage_delay) }]
  if { $pass == 0 } {
    set count [expr { max(0, $count) }]
  }
  pad_change $block $pad_master [$divider_mux getName] $count A1
  incr divider_stages $count
  detailed_placement
  estimate_parasitics -placement
  set divider_gap [expr { [mean_arrival $core_sinks] - [mean_arrival $divider_sinks] }]
}
$divider_mux setDoNotTouch 1
utl::info FLW 287 [format "AXI divider clock mux scan input: %d stages; divider %.1f ps from the mean of the others in capture." \
  $divider_stages [expr { -$divider_gap }]]
delete_clock [get_clocks scan_probe]
unset_case_analysis [get_ports {scan_mode scan_en}]
read_flow_constraints
utl::info FLW 286 [format "AXI clock mux scan input: %d stages; AXI registers %.1f ps from the mean of the others in capture, %.1f before the correction." \
  $axi_scan_stages [expr { -$scan_gap_after }] [expr { -$scan_gap }]]

# KEEP THE TRUNK
# Repairs may neither size nor remove the clock entry, trunk, taps or padding,
# nor buffer the nets between the clock ports and the muxes.
foreach inst [$block getInsts] {
  if { [regexp {^(trunk_|tap_|clock_pad_|clock_share_|clock_port_|clock_balance_)} [$inst getName]]
       || [$inst getName] eq $out_buffer } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [regexp {^clock_(port|balance)_} [$net getName]] } {
    $net setDoNotTouch 1
  }
}
for { set group 1 } { $group < 4 } { incr group } {
  [[[shift_mux $block $group] findITerm Y] getNet] setDoNotTouch 1
}

# TAP REPORT
set final [measure $block $taps]
set report [open $::env(REPORTS_DIR)/4_clock_taps.rpt w]
puts $report [format "%-28s %-10s %6s %6s %9s %9s %9s" tap kind sinks stages mean_ps low_ps high_ps]
foreach tap [concat $taps [list [list axi_out forwarded]]] {
  lassign $tap name kind
  lassign [dict get $final $name] mean low high sinks
  set stages [expr { [dict exists $added $name] ? [dict get $added $name] : 0 }]
  if { $name eq "axi_out" && [dict exists $added $out_buffer] } {
    set stages [dict get $added $out_buffer]
  }
  puts $report [format "%-28s %-10s %6d %6d %9.1f %9.1f %9.1f" $name $kind $sinks $stages $mean $low $high]
}
dict for { station count } $shared {
  puts $report [format "%-28s %-10s %6s %6d" $station shared "" $count]
}
close $report
utl::info FLW 284 "Clock padding: $::clock_pad_index stages on branches, $::clock_share_index shared by the taps of [dict size $shared] stations."
