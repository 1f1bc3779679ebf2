# ORIENTATION BY TWO-COLORING
# Each macro is drawn as R0 or mirrored about y (MY), never rotated, so the
# block stays legal when the top mirrors it about x. A relation "same" keeps two
# macros alike, "facing" turns their pin edges toward each other.
proc color_orientations {anchor relations} {
  set color [dict create $anchor 0]
  set queue [list $anchor]
  while {[llength $queue] > 0} {
    set queue [lassign $queue node]
    foreach relation $relations {
      lassign $relation first second kind
      if {$node eq $first} {
        set other $second
      } elseif {$node eq $second} {
        set other $first
      } else {
        continue
      }
      set wanted [expr {$kind eq "same" ? [dict get $color $node] : 1 - [dict get $color $node]}]
      if {![dict exists $color $other]} {
        dict set color $other $wanted
        lappend queue $other
      } elseif {[dict get $color $other] != $wanted} {
        utl::error FLW 111 "Macro orientations conflict at $other ($kind with $node)."
      }
    }
  }
  return $color
}

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# MACROS BY MASTER
set tags {}
set held_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 {lappend tags [$inst getName]}
    fakeram_256x64     {lappend held_buffers [$inst getName]}
    default {utl::error FLW 112 "Macro [$inst getName] has no place in the floorplan."}
  }
}
set tags [lsort $tags]
if {[llength $tags] != 2 || [llength $held_buffers] != 1} {
  utl::error FLW 113 "Expected two tag macros and one held buffer, found [llength $tags] and [llength $held_buffers]."
}
set held [lindex $held_buffers 0]
lassign $tags tag_west tag_east

# The held buffer sits at the east edge with its pins (the master's west edge)
# toward the logic. The eastern tag faces it, and both tags stay alike.
set relations [list \
  [list $tag_west $tag_east same] \
  [list $tag_east $held facing]]
set color [color_orientations $held $relations]
set orientation [dict create]
foreach name [dict keys $color] {
  dict set orientation $name [expr {[dict get $color $name] ? "MY" : "R0"}]
}

# PLACES
# Every macro is flush with the north core edge. The west tag is flush with
# the west edge, the held buffer with the east edge, and the east tag splits
# the rest into two equal channels of logic.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
proc macro_size {block name dbu} {
  set master [[$block findInst $name] getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [macro_size $block $tag_west $dbu] tag_width tag_height
lassign [macro_size $block $held $dbu] held_width held_height
set channel [expr {($core_right - $core_left - 2 * $tag_width - $held_width) / 2}]
if {$channel < 10} {
  utl::error FLW 114 "Channels of [format %.1f $channel] um between the macros are too narrow."
}

# Lower edges stand on the M4 track grid, so that the macros' M4 pins lie on tracks.
# Left edges stand a whole number of 0.432 um (8 sites, 9 M5 tracks) from the
# west tag. An east tag off that step met the M5 tracks at another phase, and
# the router left 418 spacing faults between its pins and its supply bars.
set track 0.048
set site 0.054
set step 0.432
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
set places [dict create \
  $tag_west [list $core_left [snap [expr {$core_top - $tag_height}] $track]] \
  $tag_east [list [expr {$core_left + [snap [expr {$tag_width + $channel}] $step]}] [snap [expr {$core_top - $tag_height}] $track]] \
  $held     [list [expr {$core_left + [snap [expr {$core_right - $core_left - $held_width}] $step]}] [snap [expr {$core_top - $held_height}] $track]]]

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach name [list $tag_west $tag_east $held] {
  place_macro -macro_name $name -location [dict get $places $name] \
    -orientation [dict get $orientation $name] -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set side [expr {round($halo_x * $dbu)}]
  set end [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $side $end $side $end
  utl::info FLW 115 "Macro $name at [dict get $places $name] [dict get $orientation $name]."
}
