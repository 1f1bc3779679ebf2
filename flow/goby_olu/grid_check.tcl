source [file join [file dirname [info script]] bumps.tcl]

# ESTIMATED LOAD
# This early check has no workload power, so each partition draws the upper end of
# its estimate and the top's placed cells share the rest of the unit's estimate by area.
set partition_mw 30.0
set unit_mw 250.0
set supply_volts 0.70
set partitions 0
set cells {}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "olu_bank" } {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $partition_mw * 1e-3 }]
    incr partitions
  } elseif { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && [$inst isPlaced] } {
    lappend cells $inst
    set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
  }
}
set top_mw [expr { $unit_mw - $partitions * $partition_mw }]
foreach inst $cells {
  set master [$inst getMaster]
  set share [expr { [$master getWidth] * [$master getHeight] / $cell_area }]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr { $top_mw * 1e-3 * $share }]
}
puts [format "Grid load: %d partitions at %.1f mW, %d placed top cells sharing %.1f mW" \
  $partitions $partition_mw [llength $cells] [expr { [llength $cells] > 0 ? $top_mw : 0.0 }]]

# M8 AND M9 RESISTANCE
# The platform gives these layers no resistance, which stops the analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# STATIC DROP FROM THE BUMPS
# The floorplan has no placed cells, so only the partitions draw current there. The
# placement stage repeats the analysis with the top's own cells in place.
if { ![info exists ::grid_report] } {
  set ::grid_report 2_4_grid
}
foreach { net_name volts } [list VDD $supply_volts VSS 0.0] {
  set sources $::env(RESULTS_DIR)/bumps_$net_name.csv
  set file [open $sources w]
  foreach point [dict get $feeds $net_name] {
    puts $file [format "%.3f, %.3f, 1.6, %.3f" {*}$point $volts]
  }
  close $file
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $sources \
    -error_file $::env(REPORTS_DIR)/${::grid_report}_$net_name.rpt \
    -voltage_file $::env(REPORTS_DIR)/${::grid_report}_$net_name.csv
}
