source [file join [file dirname [info script]] geometry.tcl]

# DIE FROM ROWS, SPINE, CAP AND STRIP
set ::env(DIE_AREA) [list 0 0 $::floorplan::die_width $::floorplan::die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "Floorplan: partition %.3f x %.3f um, channel %.3f um, spine %.3f um, die %.3f x %.3f um" \
  $::floorplan::bank_width $::floorplan::bank_height $::floorplan::channel_width \
  [expr { $::floorplan::spine_high - $::floorplan::spine_low }] \
  $::floorplan::die_width $::floorplan::die_height]
