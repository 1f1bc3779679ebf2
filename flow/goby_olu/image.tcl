# LAYOUT VIEW
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $::env(BANK_LEF)
read_def $::env(TOP_DEF)

# Cells are below a pixel at this width, so a placed view shows their density
# and a routed view its signal wires above the cells' own M1. The mesh would
# cover either and is left out.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if { $::env(TOP_IMAGE_VIEW) eq "placed" } {
  lappend options -display_option {{Heat Maps/Placement Density} true}
} else {
  lappend options -display_option {Layers/M1 false}
}
save_image -width 800 {*}$options $::env(TOP_IMAGE)
