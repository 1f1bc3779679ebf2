# SLOW CORNER ALONE
# The flow loads both corners. This report reads only the slow views, so that
# every figure below is the slow corner's.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# PATH GROUPS
set data_inputs [lsearch -all -inline -not [lmap port [all_inputs -no_clocks] {get_name $port}] scan_en]
group_path -name scan_enable -from [get_ports scan_en]
group_path -name inputs -from [get_ports $data_inputs]
group_path -name outputs -to [all_outputs]
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [$inst getName]
  }
}
set macro_cells [get_cells $macro_names]
group_path -name macro_reads -from $macro_cells
group_path -name macro_writes -to [get_pins -of_objects $macro_cells -filter "direction == input"]

# SETUP WITH IDEAL CLOCKS
puts "CLOCKS"
report_clock_properties
puts "SETUP"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay max -group_path_count 30 -format end -digits 1

# DESIGN RULES
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_def $::env(BANK_BUILD)/olu_bank_placed.def
