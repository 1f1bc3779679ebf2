# SCAN FLOPS
# Each DFFHQNxN becomes the RVT SDFHxN. Both have QN only, so the function is
# kept, and scan data inverts at every stage of a chain. The kit has no scan
# flop with an asynchronous reset, and the bank has no such flop. The repair
# at the floorplan swaps a few flops to SLVT despite the cell bar, and the RVT
# twin takes them back.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  utl::error FLW 131 "Port scan_en is missing or drives nothing."
}
set scan_enable_net [$scan_enable getNet]

set plain_flops {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_[A-Z]+$} $master_name -> drive]} {
    lappend plain_flops [list $inst SDFHx${drive}_ASAP7_75t_R]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend others [$inst getName]
  }
}
if {[llength $others] > 0} {
  utl::error FLW 132 "[llength $others] storage cells have no scan twin, such as [lindex $others 0]."
}

foreach item $plain_flops {
  lassign $item old scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 133 "Scan master $scan_master_name is not loaded."
  }
  set name [$old getName]
  set connections {}
  foreach iterm [$old getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_enable_net
}
utl::info FLW 134 "Swapped [llength $plain_flops] flops for scan flops."
