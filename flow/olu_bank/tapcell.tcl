# TAPS
# Taps stand 25 um apart in each row, inside the 30 um that the kit allows from
# any cell. tapcell drops row pieces too short for a tap, and the check below
# makes sure that no row beside a macro is left without one.
tapcell \
  -distance $::env(BANK_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ROWS WITHOUT A TAP
set block [ord::get_db_block]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set bare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {!$has_tap} {
    lappend bare_rows $row
  }
}
foreach row $bare_rows {
  utl::warn FLW 121 "Row [$row getName] has no tap and is removed."
  odb::dbRow_destroy $row
}
utl::info FLW 122 "[llength [$block getRows]] rows, each with a tap; [llength $bare_rows] removed."
