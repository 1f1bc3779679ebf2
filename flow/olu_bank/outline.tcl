# OUTLINE
# The core holds the synthesized cells, with scan flops, and the macros at
# CORE_UTILIZATION, with height over width near CORE_ASPECT_RATIO. The flow's
# floorplan step has already drawn a core from these settings, but with a die
# off the row grid. It is drawn again here in whole rows and sites, with an
# even row count, so that the block stays on the row grid when the top mirrors
# it about x.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Plain flops count at the area of the scan twin that replaces them after the floorplan.
set db [ord::get_db]
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set design_area [expr {$design_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set core_area [expr {$design_area * 100.0 / $::env(CORE_UTILIZATION)}]
set width [expr {sqrt($core_area / $::env(CORE_ASPECT_RATIO))}]
set sites [expr {round($width / $site_width)}]
set rows [expr {2 * round($core_area / ($sites * $site_width) / $row_height / 2)}]

# A core given in rows and sites is kept whatever the netlist holds, so that the
# outline, and with it the top's outline and pins, stay as they are. The floorplan
# check holds its utilization to the band around CORE_UTILIZATION.
if {[info exists ::env(BANK_CORE_ROWS)] && [info exists ::env(BANK_CORE_SITES)]} {
  set rows $::env(BANK_CORE_ROWS)
  set sites $::env(BANK_CORE_SITES)
}

initialize_floorplan -rows $rows -sites $sites -core_space $::env(CORE_MARGIN) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
utl::info FLW 105 [format "Core %.3f x %.3f um for %.1f um2 of cells and macros at %.1f%%." \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $design_area \
  [expr {100.0 * $design_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]

source $::env(BANK_FLOW_DIR)/pins.tcl
