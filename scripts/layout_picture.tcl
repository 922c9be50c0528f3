# Small picture of a layout from its DEF: LAYOUT_DEF in, LAYOUT_PNG out
set layout_def $::env(LAYOUT_DEF)
source [file join [file dirname [info script]] picture_setup.tcl]

# Cells and macros over the signal layers
save_image -width 700 {*}$picture_options \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  $::env(LAYOUT_PNG)
