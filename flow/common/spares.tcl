# SPARE GROUP
# Slot, master and the inputs that the island's tie-low cell holds. The tie
# cells go first and the flop last, so a split island keeps its ties together.
namespace eval ::spares {
  variable group {
    {tielo TIELOx1_ASAP7_75t_R {}}
    {inv0  INVx2_ASAP7_75t_R   {A}}
    {inv1  INVx2_ASAP7_75t_R   {A}}
    {buf   BUFx2_ASAP7_75t_R   {A}}
    {nand0 NAND2x1_ASAP7_75t_R {A B}}
    {nand1 NAND2x1_ASAP7_75t_R {A B}}
    {nor0  NOR2x1_ASAP7_75t_R  {A B}}
    {nor1  NOR2x1_ASAP7_75t_R  {A B}}
    {aoi22 AOI22x1_ASAP7_75t_R {A1 A2 B1 B2}}
    {oai22 OAI22x1_ASAP7_75t_R {A1 A2 B1 B2}}
    {ao22  AO22x1_ASAP7_75t_R  {A1 A2 B1 B2}}
    {xor2  XOR2x1_ASAP7_75t_R  {A B}}
    {tiehi TIEHIx1_ASAP7_75t_R {}}
    {sdf   SDFHx1_ASAP7_75t_R  {CLK D SI SE}}
  }
  variable reach_limit 25.0
  variable keep_clear {}
}

proc ::spares::um { value } {
  return [expr { round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron]) }]
}

# ROW SEGMENTS
# Each row as {y_low y_high x_low x_high orientation}, in database units.
proc ::spares::row_segments { block } {
  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $segments
}

# Fixed cells and kept-clear boxes that cross one row, as sorted x intervals.
# The fixed cells are read once, and each new spare is added as it is placed.
proc ::spares::fixed_boxes { block } {
  variable fixed
  if { ![info exists fixed] } {
    set fixed {}
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock] } {
        continue
      }
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $fixed
}

proc ::spares::blocked { block y_low y_high } {
  variable keep_clear
  set intervals {}
  foreach box [concat [fixed_boxes $block] $keep_clear] {
    lassign $box x_low y_box_low x_high y_box_high
    if { $y_box_high <= $y_low || $y_box_low >= $y_high } {
      continue
    }
    lappend intervals [list $x_low $x_high]
  }
  return [lsort -integer -index 0 $intervals]
}

# Free stretches of one row segment, on its site grid.
proc ::spares::free_spans { block segment site } {
  lassign $segment y_low y_high x_low x_high
  set spans {}
  set start $x_low
  foreach interval [blocked $block $y_low $y_high] {
    lassign $interval low high
    if { $high <= $start || $low >= $x_high } {
      continue
    }
    if { $low > $start } {
      lappend spans [list $start [expr { $x_low + ($low - $x_low) / $site * $site }]]
    }
    set start [expr { max($start, $x_low + (($high - $x_low + $site - 1) / $site) * $site) }]
  }
  if { $start < $x_high } {
    lappend spans [list $start $x_high]
  }
  return $spans
}

# ONE ISLAND
# The cells go in slot order from the row nearest the island's centre outward,
# as close to the centre as the free stretches allow, and are fixed there.
proc ::spares::place_island { block name centre_x centre_y {rows_searched 12} } {
  variable group
  set db [ord::get_db]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set x [um $centre_x]
  set y [um $centre_y]

  set cells {}
  set total 0
  foreach slot $group {
    lassign $slot slot_name master_name pins
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      utl::error FLW 401 "Spare cell $master_name is not in the libraries."
    }
    lappend cells [list $slot_name $master $pins]
    incr total [$master getWidth]
  }

  set candidates {}
  foreach segment [row_segments $block] {
    lassign $segment y_low y_high x_low x_high
    if { $x_high <= $x - 3 * $total || $x_low >= $x + 3 * $total } {
      continue
    }
    lappend candidates [list [expr { abs(($y_low + $y_high) / 2 - $y) }] $segment]
  }
  set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr { $rows_searched - 1 }]]

  set tie_net [odb::dbNet_create $block "spare_${name}_lo"]
  set placed {}
  foreach candidate $candidates {
    if { [llength $cells] == 0 } {
      break
    }
    set segment [lindex $candidate 1]
    lassign $segment y_low y_high x_low x_high orientation
    set best {}
    foreach span [free_spans $block $segment $site_width] {
      lassign $span low high
      set width [expr { $high - $low }]
      set need 0
      set fit 0
      foreach cell $cells {
        set cell_width [[lindex $cell 1] getWidth]
        if { $need + $cell_width > $width } {
          break
        }
        incr need $cell_width
        incr fit
      }
      if { $fit == 0 } {
        continue
      }
      set start [expr { $x - $need / 2 }]
      set start [expr { $low + (($start - $low + $site_width / 2) / $site_width) * $site_width }]
      set start [expr { max($low, min($start, $high - $need)) }]
      set start [expr { $low + (($start - $low) / $site_width) * $site_width }]
      set score [list [expr { -$fit }] [expr { abs($start + $need / 2 - $x) }]]
      if { $best eq "" || [lindex $score 0] < [lindex $best 0 0]
           || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1]) } {
        set best [list $score $start $fit]
      }
    }
    if { $best eq "" } {
      continue
    }
    if { [lindex $best 2] < [llength $cells] && [llength $placed] == 0 && [lindex $best 2] < 4 } {
      continue
    }
    lassign $best score start fit
    set cursor $start
    foreach cell [lrange $cells 0 [expr { $fit - 1 }]] {
      lassign $cell slot_name master pins
      set inst [odb::dbInst_create $block $master "spare_${name}_${slot_name}"]
      $inst setOrient $orientation
      $inst setLocation $cursor $y_low
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      lappend ::spares::fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend placed $inst
      incr cursor [$master getWidth]
    }
    set cells [lrange $cells $fit end]
  }
  if { [llength $cells] > 0 } {
    utl::error FLW 402 "Spare island $name at ($centre_x, $centre_y) has no room for [llength $cells] of its cells."
  }

  # TIES
  foreach inst $placed {
    regexp {^spare_[a-z0-9]+_([a-z0-9]+)$} [$inst getName] -> slot_name
    set pins [lindex [lsearch -inline -index 0 $group $slot_name] 2]
    if { $slot_name eq "tielo" } {
      [$inst findITerm L] connect $tie_net
    }
    foreach pin $pins {
      [$inst findITerm $pin] connect $tie_net
    }
    if { $slot_name ne "sdf" } {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1
  return $placed
}

# CENTRES
# An island's centre is the middle of the box around its cells.
proc ::spares::island_centres { block } {
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_([a-z]+[0-9]+)_[a-z0-9]+$} [$inst getName] -> island] } {
      continue
    }
    set box [$inst getBBox]
    if { [dict exists $boxes $island] } {
      lassign [dict get $boxes $island] x_low y_low x_high y_high
      dict set boxes $island [list [expr { min($x_low, [$box xMin]) }] [expr { min($y_low, [$box yMin]) }] \
        [expr { max($x_high, [$box xMax]) }] [expr { max($y_high, [$box yMax]) }]]
    } else {
      dict set boxes $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres {}
  dict for {island box} $boxes {
    lassign $box x_low y_low x_high y_high
    lappend centres [list $island [expr { ($x_low + $x_high) / 2 }] [expr { ($y_low + $y_high) / 2 }]]
  }
  return $centres
}

# COVER RULE
# Every point of every row, sampled each micron, must lie within the reach
# limit of an island's centre, Manhattan. Cells can sit only in rows, so this
# bounds the reach of every cell that placement will put there.
proc ::spares::check_cover { block expected } {
  variable reach_limit
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set centres [island_centres $block]
  if { [llength $centres] != $expected } {
    utl::error FLW 403 "[llength $centres] spare islands, the plan has $expected."
  }
  set worst 0
  set worst_at {}
  set step $dbu
  foreach segment [row_segments $block] {
    lassign $segment y_low y_high x_low x_high
    set y [expr { ($y_low + $y_high) / 2 }]
    set near {}
    foreach centre $centres {
      lassign $centre island centre_x centre_y
      lappend near [list [expr { abs($centre_y - $y) }] $centre_x]
    }
    set near [lsort -integer -index 0 $near]
    for { set x $x_low } { $x <= $x_high } { incr x $step } {
      set best -1
      foreach item $near {
        lassign $item distance_y centre_x
        if { $best >= 0 && $distance_y >= $best } {
          break
        }
        set distance [expr { $distance_y + abs($centre_x - $x) }]
        if { $best < 0 || $distance < $best } {
          set best $distance
        }
      }
      if { $best > $worst } {
        set worst $best
        set worst_at [list $x $y]
      }
    }
  }
  set worst_um [expr { $worst / double($dbu) }]
  lassign $worst_at x y
  utl::info FLW 404 [format "Spare islands: %d, farthest row point %.2f um from an island, at (%.2f, %.2f)." \
    [llength $centres] $worst_um [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  if { $worst_um > $reach_limit } {
    utl::error FLW 405 [format "A row point lies %.2f um from every spare island, over %.1f um." $worst_um $reach_limit]
  }
}

# CLEARANCE
# Cells that a later stage puts at planned places must not touch an island.
proc ::spares::check_clear { block instances clearance } {
  set margin [um $clearance]
  set spares {}
  foreach inst [$block getInsts] {
    if { [string match spare_* [$inst getName]] } {
      lappend spares [$inst getBBox]
    }
  }
  set close {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set x_high [expr { $x + [$master getWidth] }]
    set y_high [expr { $y + [$master getHeight] }]
    foreach box $spares {
      if { $x < [$box xMax] + $margin && $x_high > [$box xMin] - $margin
           && $y < [$box yMax] + $margin && $y_high > [$box yMin] - $margin } {
        lappend close [$inst getName]
        break
      }
    }
  }
  if { [llength $close] > 0 } {
    utl::error FLW 406 "[llength $close] planned cells lie within $clearance um of a spare island, such as [lindex $close 0]."
  }
}
