# Keep-outs from the macros' pin density, with the rows cut and tapped around them
source [file join [file dirname [info script]] plan.tcl]

set halo [plan_pin_halo]
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y [plan_end_halo]

# Density limit in front of each pin face, over the depth that its pins need. It keeps clear of
# the taps at the row ends and of the row that passes the column's foot, since no placement
# blockage may cover a fixed cell.
set plan [plan_from_core]
set roles [dict get $plan roles]
lassign [plan_columns $plan] columns channels
set block [ord::get_db_block]
set top [plan_column_top $plan]
lassign [plan_site] site_width site_height
set tap_width [plan_um [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]]
set offset [expr {$halo + $tap_width + $site_width}]
foreach channel $channels slot [dict get $plan slots] {
  set west_face [expr {[dict get $plan x0] + [dict get $channel x]}]
  set bottom [expr {$top - [dict get $channel height] - [dict get $plan y0]}]
  set bottom [expr {[plan_snap $bottom $site_height] + $site_height + [dict get $plan y0]}]
  set need [plan_channel $roles $slot]
  lassign $slot west east
  set faces [list [list $west_face 1 [lindex [plan_column_size $roles $west] 2]]]
  if {$east ne ""} {
    set east_face [expr {$west_face + [dict get $channel width]}]
    lappend faces [list $east_face -1 [lindex [plan_column_size $roles $east] 2]]
  }
  foreach face $faces {
    lassign $face x direction pins
    set depth [expr {[dict get $need width] * $pins / [dict get $need pins]}]
    set x_near [expr {$x + $direction * $offset}]
    set x_far [expr {$x + $direction * max($depth, $offset)}]
    if {abs($x_far - $x_near) < $tap_width} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [plan_dbu [expr {min($x_near, $x_far)}]] \
      [plan_dbu $bottom] [plan_dbu [expr {max($x_near, $x_far)}]] [plan_dbu $top]]
    $blockage setMaxDensity [expr {100.0 * [dict get $need density]}]
  }
}
