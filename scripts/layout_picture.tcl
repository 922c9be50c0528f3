# Small picture of a layout from its DEF: LAYOUT_DEF in, LAYOUT_PNG out
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Cells and macros over the signal layers, without the supply nets
save_image -width 700 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(LAYOUT_PNG)
