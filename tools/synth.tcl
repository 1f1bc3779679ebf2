# SETTINGS
# Words of the command line are key=value, and SYNTH_<KEY> in the environment gives the same key.
set settings [dict create \
  threads 8 \
  macros {} \
  blackbox {} \
  include {} \
  sdc_dir {} \
  stages {} \
  reset {} \
  slvt_limit 0.25 \
  leak_price 0.04]
foreach key {top files sdc out libdir threads macros blackbox include sdc_dir stages reset slvt_limit leak_price} {
  set name SYNTH_[string toupper $key]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set settings $key $::env($name)
  }
}
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: argument '$word' is not key=value"
  }
  dict set settings $key $value
}
foreach key {top files sdc out libdir} {
  if {![dict exists $settings $key]} {
    error "synth.tcl: $key is not given"
  }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out

# LIBRARIES
# Flops, latches and clock gates come from the RVT set alone, and SLVT is
# read for combinational cells only. LVT is never read.
set libdir [dict get $settings libdir]
set rvt_libs [lsort [glob -nocomplain -directory $libdir asap7sc7p5t_*_RVT_SS_nldm_*.lib]]
set slvt_libs {}
foreach group {AO OA SIMPLE INVBUF} {
  lappend slvt_libs {*}[glob -nocomplain -directory $libdir asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib]
}
if {[llength $rvt_libs] != 5 || [llength $slvt_libs] != 4} {
  error "synth.tcl: expected 5 RVT and 4 SLVT SS libraries in $libdir, found [llength $rvt_libs] and [llength $slvt_libs]"
}
read_liberty {*}$rvt_libs
read_liberty {*}$slvt_libs

# The macros' Liberty is in ns, so it must come after the cell libraries,
# which set the time unit to ps.
foreach lib [dict get $settings macros] {
  read_liberty $lib
}

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, DFFASRHQNx1 has none either, and
# scan flops are put in by layout, so synthesis uses none of them.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
}
set_layout_estimate -figures [list leak_price [dict get $settings leak_price]]
set_thread_count [dict get $settings threads]

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[dict get $settings reset] ne ""} {
  set_reset_inputs [dict get $settings reset]
}

# SOURCES
set rtl_options [list -top $top]
foreach dir [dict get $settings include] {
  lappend rtl_options -include $dir
}
foreach module [dict get $settings blackbox] {
  lappend rtl_options -blackbox $module
}
set files {}
foreach item [dict get $settings files] {
  if {[string match *.f $item]} {
    set handle [open $item r]
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if {$line ne "" && ![string match #* $line] && ![string match //* $line]} {
        lappend files $line
      }
    }
    close $handle
  } else {
    lappend files $item
  }
}
read_rtl {*}$rtl_options {*}$files

# CONSTRAINTS
set sdc_options {}
foreach dir [dict get $settings sdc_dir] {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options [dict get $settings sdc]

# SYNTHESIS
set synth_options {}
if {[dict get $settings stages] ne ""} {
  lappend synth_options -stages [dict get $settings stages]
}
synthesize {*}$synth_options

write_netlist $out/$top.v
report_results
report_estimate

# CELL AND VT REPORT
proc add_area {name area} {
  upvar areas areas
  dict set areas $name [expr {[dict get $areas $name] + $area}]
}
set counts [dict create cells 0 flops 0 clock_gates 0 latches 0 macros 0 rvt_cells 0 slvt_cells 0 lvt_cells 0 other_cells 0]
set areas [dict create cell_area_um2 0.0 macro_area_um2 0.0 rvt_area_um2 0.0 slvt_area_um2 0.0 lvt_area_um2 0.0 other_area_um2 0.0]
set flop_kinds [dict create]
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  set area [get_property $cell area]
  if {[get_property $cell is_macro] || [get_property $cell is_memory] || ![string match *_ASAP7_75t_* $ref]} {
    dict incr counts macros
    add_area macro_area_um2 $area
    continue
  }
  dict incr counts cells
  add_area cell_area_um2 $area
  if {[regexp {^(DFF|SDF)} $ref]} {
    dict incr counts flops
    dict incr flop_kinds $ref
  } elseif {[regexp {^ICG} $ref]} {
    dict incr counts clock_gates
  } elseif {[regexp {^D[HL]L} $ref]} {
    dict incr counts latches
  }
  switch -glob -- $ref {
    *_75t_R  {set vt rvt}
    *_75t_SL {set vt slvt}
    *_75t_L  {set vt lvt}
    default  {set vt other}
  }
  dict incr counts ${vt}_cells
  add_area ${vt}_area_um2 $area
}
set total [dict get $counts cells]
set slvt_share [expr {$total > 0 ? double([dict get $counts slvt_cells]) / $total : 0.0}]

set report [open $out/$top.cells.rpt w]
puts $report [format "%-15s %s" design $top]
dict for {label value} $counts {
  puts $report [format "%-15s %d" $label $value]
}
dict for {label value} $areas {
  puts $report [format "%-15s %.2f" $label $value]
}
puts $report [format "%-15s %.4f" slvt_share $slvt_share]
puts $report [format "%-15s %s" slvt_limit [dict get $settings slvt_limit]]
foreach kind [lsort [dict keys $flop_kinds]] {
  puts $report [format "flop %-24s %d" $kind [dict get $flop_kinds $kind]]
}
close $report

# VT CHECK
set problems {}
if {$total == 0} {
  lappend problems "no standard cells in the netlist"
}
if {[dict get $counts lvt_cells] > 0} {
  lappend problems "[dict get $counts lvt_cells] LVT cells"
}
if {[dict get $counts other_cells] > 0} {
  lappend problems "[dict get $counts other_cells] cells of no known Vt"
}
if {$slvt_share > [dict get $settings slvt_limit]} {
  lappend problems [format "SLVT share %.3f over %s" $slvt_share [dict get $settings slvt_limit]]
}
foreach problem $problems {
  puts "synth.tcl: FAIL $problem"
}
if {[llength $problems] > 0} {
  exit 1
}
puts [format "synth.tcl: PASS cells %d flops %d SLVT share %.3f" $total [dict get $counts flops] $slvt_share]
