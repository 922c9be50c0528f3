# Pin sides: update stream west, publish stream east, AHB-Lite and test south
source [file join [file dirname [info script]] plan.tcl]

proc pin_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

set plan [plan_from_core]
lassign [plan_columns $plan] columns
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# The update pins keep below the west-most column, where the ingress sits beside them.
set first_column [lindex $columns 0]
lassign [plan_column_size [dict get $plan roles] [dict get $first_column roles]] - column_height
set column_bottom [expr {[plan_column_top $plan] - $column_height}]
set_io_pin_constraint -region left:0-[format %.3f $column_bottom] \
  -pin_names [pin_names {upd_valid upd_ready upd_data[*]}]

set_io_pin_constraint -region right:* -pin_names [pin_names {pub_valid pub_ready pub_data[*]}]

set_io_pin_constraint -region bottom:* \
  -pin_names [pin_names {ahb_* scan_en scan_in[*] scan_out[*] core_rst_n}]

# Core clock at the southwest corner, on an M5 track just inside the core
set pitch [plan_um [[[ord::get_db_tech] findLayer M5] getPitch]]
place_pin -pin_name core_clk -layer M5 -force_to_die_boundary \
  -location [list [expr {[plan_um [$core xMin]] + $pitch}] [plan_um [$die yMin]]]
