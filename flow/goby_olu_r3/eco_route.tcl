foreach lef $::env(R3_LEFS) {
  read_lef $lef
}
read_def $::env(R3_PATCHED_DEF)
set block [ord::get_db_block]

proc plain {name} {
  return [string map {\\ ""} $name]
}

set changed [dict create]
set handle [open $::env(R3_CHANGED_NETS)]
while {[gets $handle name] >= 0} {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $handle

# HELD WIRING
# The router moves neighbouring nets, clock trunks included, and neither FIXED wires nor
# dont_touch stops it. In this scratch session every net outside the fix becomes special
# with its shapes as special wires, so that the router only sees them as obstacles. Only
# the changed nets' new wiring is taken from here.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {[dict exists $changed [plain [$net getName]]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set changed [plain [$net getName]] 2
    continue
  }
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
dict for {name state} $changed {
  if {$state != 2} {
    utl::error FLW 331 "r3: changed net $name is not in the patched layout."
  }
}
puts "r3 held nets: $held with $shapes shapes, changed nets to route: [dict size $changed]"

# ROUTING OF THE CHANGED NETS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(R3_ECO_DIR)/route_drc.rpt -verbose 1

set unrouted {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 332 "r3: changed nets left without wiring: $unrouted"
}
check_antennas -verbose
write_def $::env(R3_ECO_DIR)/routed_scratch.def
