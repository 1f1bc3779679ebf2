# FIX VIEW
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $::env(BANK_LEF)
read_def $::env(R3_DEF)

# The changed nets in colour over the channel that holds the AXI slave. The script
# runs in the viewer, whose selection commands need it, and leaves the mesh out.
set handle [open $::env(R3_CHANGED_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
foreach name $names {
  select -type Net -name $name -highlight 0
}
foreach name {spare_ch0_* spare_ch2_*} {
  select -type Inst -name $name -highlight 2
}
save_image -area {60 0 108 120} -width 600 -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} $::env(R3_IMAGE)
exit
