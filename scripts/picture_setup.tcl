# Layout in layout_def read over the platform's views, and the view options of every picture
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $layout_def

# Supply nets hidden
set picture_options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
