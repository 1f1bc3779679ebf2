# OUTLINE
# The grade is a drop-in for release 1.4, so the core is drawn with the released row and site counts whatever
# the grade's netlist holds, and the pins follow from the die as they did there.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
initialize_floorplan -rows $::env(BANK_CORE_ROWS) -sites $::env(BANK_CORE_SITES) -core_space $::env(CORE_MARGIN) \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set core [$block getCoreArea]
utl::info FLW 105 [format "Core %.3f x %.3f um for %.1f um2 of cells and macros at %.1f%% before the scan swap." \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $design_area \
  [expr {100.0 * $design_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

source $::env(BANK_FLOW_DIR)/pins.tcl
