# Macro columns, flush with the north core edge, pins facing their channels
source [file join [file dirname [info script]] plan.tcl]

set plan [plan_from_core]
lassign [plan_columns $plan] columns channels slack
set roles [dict get $plan roles]
set top [plan_column_top $plan]

# Stacked macros keep a gap of a few M4 tracks, because a macro's lowest pin lies 48 nm above its
# edge and the wire that enters it otherwise comes too close to the M4 obstruction below.
set track [plan_um [[[ord::get_db_tech] findLayer M4] getPitch]]
set gap [expr {$::env(MBP_MACRO_GAP_TRACKS) * $track}]

foreach column $columns {
  set x [expr {[dict get $plan x0] + [dict get $column x]}]
  set width [dict get $column width]
  set y [expr {$top + $gap}]
  foreach role [lreverse [dict get $column roles]] {
    set inst [dict get $roles $role]
    set master [$inst getMaster]
    set y [expr {$y - $gap - [plan_um [$master getHeight]]}]
    # A narrow macro keeps its back on the column's back, so that the room before its pins
    # stays open to the channel.
    set macro_x $x
    if {[dict get $column orient] eq "R0"} {
      set macro_x [expr {$x + $width - [plan_um [$master getWidth]]}]
    }
    place_macro -macro_name [$inst getName] -location [list $macro_x $y] \
      -orientation [dict get $column orient] -exact
    $inst setPlacementStatus FIRM
  }
}

puts "Macro columns, west to east:"
foreach column $columns {
  puts [format "  %-3s x %8.3f  %s" [dict get $column orient] \
    [expr {[dict get $plan x0] + [dict get $column x]}] [dict get $column roles]]
}
puts "Channels, west to east:"
foreach channel $channels {
  puts [format "  x %8.3f  width %6.3f um  pins %4d  height %6.1f um  density %.2f" \
    [expr {[dict get $plan x0] + [dict get $channel x]}] [dict get $channel width] \
    [dict get $channel pins] [dict get $channel height] [dict get $channel density]]
}
puts [format "Width left over the channels' need: %.3f um" $slack]
