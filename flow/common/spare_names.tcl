# SPARE REGISTERS
# A spare cell is named spare_<island>_<slot>, and the spare register of an
# island is its cell on an SDFH master.
proc is_spare_register { inst } {
  set leaf [lindex [split [$inst getName] /] end]
  return [expr { [string match spare_* $leaf] && [string match SDFH* [[$inst getMaster] getName]] }]
}

# The spare registers of a block, the count of its islands, and the faults of
# the rule of one register in every island.
proc spare_registers { block } {
  set registers {}
  set faults {}
  set islands [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set leaf [lindex [split $name /] end]
    if { ![string match spare_* $leaf] } {
      continue
    }
    set register [is_spare_register $inst]
    if { $register } {
      lappend registers $inst
    }
    if { ![regexp {^spare_([a-z]+[0-9]+)_[a-z0-9]+$} $leaf -> island] } {
      lappend faults "spare cell $name names no island"
      continue
    }
    set key [list [string range $name 0 end-[string length $leaf]] $island]
    if { ![dict exists $islands $key] } {
      dict set islands $key {}
    }
    if { $register } {
      dict lappend islands $key $name
    }
  }
  dict for {key names} $islands {
    lassign $key scope island
    if { [llength $names] != 1 } {
      set where [expr { $scope eq "" ? "island $island" : "island $island of [string trimright $scope /]" }]
      set detail [expr { [llength $names] > 1 ? " ([join [lsort $names] {, }])" : "" }]
      lappend faults "$where holds [llength $names] spare registers$detail, one expected"
    }
  }
  return [dict create registers $registers islands [dict size $islands] faults $faults]
}
