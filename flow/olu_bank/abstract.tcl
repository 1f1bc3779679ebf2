source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc

# ABSTRACT FOR THE TOP
# Outline and pins are final at this stage, and the top plans its rows from them.
write_abstract_lef -bloat_occupied_layers $::env(BANK_BUILD)/olu_bank_floorplan.lef
write_def $::env(BANK_BUILD)/olu_bank_floorplan.def

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
utl::info FLW 151 [format "Floorplan outline %.3f x %.3f um." \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
