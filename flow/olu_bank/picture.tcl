# ROUTED PARTITION PICTURE
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(BANK_PICTURE_DEF)

save_image -resolution 0.17 $::env(BANK_PICTURE)
