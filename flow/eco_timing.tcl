# Routed database at the sign-off's corners and modes, on the sign-off's parasitics

# Libraries of the three corners. The typical corner takes the slow corner's files at TT, and the
# macros' single view serves all three.
define_corners SS TT FF
set ::eco_libraries [dict create SS $::env(SLOW_LIB_FILES) \
  TT [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)] FF $::env(FAST_LIB_FILES)]
dict for {corner files} $::eco_libraries {
  foreach file $files {
    if {![file exists $file]} {
      utl::error FLW 920 "No library $file for corner $corner."
    }
    read_liberty -corner $corner $file
  }
}

read_db $::env(MBP_ECO_START)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

# Port budgets count from the tree's mean arrival, as after the clock tree stage.
set ::clock_tree_built 1
read_sdc -mode func $::env(MBP_SDC)
read_sdc -mode shift $::env(MBP_SHIFT_SDC)

# Parasitics of each corner for both modes: the functional mode's corners take each file as it is,
# and the shift mode's scenes take it under a name of their own. A scene given again under a new
# name replaces the old one.
proc eco_parasitics {name files} {
  foreach corner {SS TT FF} {
    set spef [dict get $files $corner]
    read_spef -corner $corner $spef
    read_spef -name ${name}_$corner $spef
    define_scene shift_$corner -mode shift -liberty [dict get $::eco_libraries $corner] \
      -spef ${name}_$corner
  }
}
eco_parasitics signoff [dict create SS $::env(MBP_ECO_PARASITICS)/SS.spef \
  TT $::env(MBP_ECO_PARASITICS)/TT.spef FF $::env(MBP_ECO_PARASITICS)/FF.spef]
