# Keep-outs from the macros' pin density: row-free halos, then rows cut and tapped around them
source [file join [file dirname [info script]] plan.tcl]

set plan [plan_from_core]
set roles [dict get $plan roles]
set end_halo [plan_dbu [plan_end_halo]]

# A halo is given in the macro's own frame, and its two sides match. The back side lies over the
# neighbouring column or outside the core, so only the pin face takes room from the rows.
foreach slot [dict get $plan slots] {
  set channel [plan_channel $roles $slot]
  foreach column $slot {
    if {$column eq ""} {
      continue
    }
    set halo [plan_dbu [plan_face_halo $channel [lindex [plan_column_size $roles $column] 2]]]
    foreach role $column {
      odb::dbBox_create [dict get $roles $role] $halo $end_halo $halo 0
    }
  }
}

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x [plan_pin_halo] -halo_width_y [plan_end_halo]
