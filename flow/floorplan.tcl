# Outline from the netlist's cell area, scan flops counted at their scan twins' size
source [file join [file dirname [info script]] plan.tcl]

set plan [plan_outline]
set width [dict get $plan width]
set height [dict get $plan height]
lassign [plan_site] site_width site_height

# Die margin keeps the core's 1.5:1 and the row grid
set margin_y [expr {4 * $site_height}]
set margin_x [expr {$margin_y * $::env(MBP_ASPECT_RATIO)}]
set core [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]
set die [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]

if {[env_var_exists_and_non_empty CORE_AREA]} {
  puts "Outline frozen at CORE_AREA $::env(CORE_AREA), DIE_AREA $::env(DIE_AREA); the netlist asks for:"
} else {
  set ::env(CORE_AREA) [lmap value $core { format %.3f $value }]
  set ::env(DIE_AREA) [lmap value $die { format %.3f $value }]
}

puts [format "Outline: core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um" \
  $width $height [expr {$width * $height}] [lindex $die 2] [lindex $die 3]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, keep-outs %.1f um2, rows %.1f um2" \
  [dict get $plan cells] [dict get $plan macros] [dict get $plan keepouts] [dict get $plan rows]]
puts [format "Outline: utilization %.1f%% of the row area, DEPTH %d, %s tall columns" \
  [expr {100 * [dict get $plan utilization]}] [dict get $plan depth] \
  [expr {[dict get $plan stacked] ? "stacked" : "single"}]]

# The ECO level's tie cells keep their names, places and nets through every stage, so that the
# floorplan's tie repair, which gives each load a tie of its own, leaves them as they are.
set eco_ties [get_cells -hierarchical *gen_eco_level*]
if {[llength $eco_ties] != 4} {
  utl::error FLW 930 "Expected the ECO level's four tie cells, found [llength $eco_ties]."
}
set_dont_touch $eco_ties
