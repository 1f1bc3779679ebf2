foreach lef $::env(R3_LEFS) {
  read_lef $lef
}
read_def $::env(R3_SPLICED_DEF)
set block [ord::get_db_block]

# The technology LEF gives M8 and M9 no resistance. The released database carries the
# extraction rules' values from the floorplan's grid check, and the final report's drop
# analysis stops without them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SPARES KEEP DONT_TOUCH
# A DEF carries no dont_touch, so the spares other than the flops and their tie nets get
# it again, as in release 1.3's database.
set cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr cells
  }
}
set ties 0
foreach net [$block getNets] {
  if {[string match spare_*_lo [$net getName]] || [string match spare_*_hi [$net getName]]} {
    $net setDoNotTouch 1
    incr ties
  }
}
puts "r3 database: $cells spare cells and $ties tie nets dont_touch"
write_db $::env(R3_DATABASE)
