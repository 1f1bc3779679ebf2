# LAYOUT VIEW
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $::env(BANK_LEF)
read_def $::env(TOP_DEF)

# Cells are below a pixel at this width, so their density is drawn instead. The
# mesh would cover it and is left out.
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(TOP_IMAGE)
