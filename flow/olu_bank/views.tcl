# ONE CORNER A SESSION
# With several corners loaded, the fast view takes the slow clock-to-output,
# which hides hold misses at the top. Each view is written in a session of its
# own, with that corner's Liberty alone.
set corner $::env(BANK_VIEW_CORNER)
set library_lists {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES}
foreach lib $::env([dict get $library_lists $corner]) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
# The view constraints have no driving cell, because the model would count
# the driver of the clock port into every arc. The port delays count from the
# built tree's mean arrival, and the SPEF is read again after the loads.
set ::clock_tree_built 1
read_sdc $::env(BANK_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(BANK_VIEW_DIR)
write_timing_model -library_name olu_bank_$corner $::env(BANK_VIEW_DIR)/olu_bank_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BANK_VIEW_DIR)/olu_bank.lef
}
report_clock_latency -digits 1
