# Layout with its spare islands drawn: SPARES_DEF in, SPARES_PNG out
set layout_def $::env(SPARES_DEF)
source [file join [file dirname [info script]] picture_setup.tcl]

set block [ord::get_db_block]

# Island outlines
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_[a-z0-9]+_\d+$} [$inst getName] -> island]} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $island]} {
    lassign [dict get $boxes $island] x0 y0 x1 y1
    set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set boxes $island $outline
}
if {![dict size $boxes]} {
  puts "No spare cells in $::env(SPARES_DEF)"
  exit 1
}

# The picture draws no highlight without the GUI, so each island gets an M9 obstruction 1.5 um
# wider than itself, in this session only. Supply straps and signal wires are hidden.
set margin [expr {round(1.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set layer [[ord::get_db_tech] findLayer M9]
dict for {island outline} $boxes {
  lassign $outline x0 y0 x1 y1
  odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
puts "Spare islands drawn: [dict size $boxes]"

save_image -width 1000 {*}$picture_options \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(SPARES_PNG)
