source [file join [file dirname [info script]] pins.tcl]

# RELEASED PIN PLACES
# Every signal pin keeps the shape that release 1.0 gave it, so that the chip's
# floorplan and its routes to the block stay as they are. The pins are fixed,
# and the placer moves none of them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set table [open [file join [file dirname [info script]] pins_release.tsv]]
set placed 0
while { [gets $table line] >= 0 } {
  if { [string match #* $line] || [string match pin\t* $line] } {
    continue
  }
  lassign [split $line \t] name layer_name x0 y0 x1 y1
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer $layer_name]
  if { $bterm eq "NULL" || $layer eq "NULL" } {
    utl::error FLW 311 "Released pin $name on $layer_name has no port or layer here."
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
  incr placed
}
close $table

set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" } {
    incr signal_ports
  }
}
if { $placed != $signal_ports } {
  utl::error FLW 312 "$placed released pins for $signal_ports signal ports."
}
utl::info FLW 313 "$placed signal pins fixed where release 1.0 placed them."
