# Utilization of the row area in the frozen outline, from the synthesized netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)

source [file join [file dirname [info script]] .. flow plan.tcl]
set plan [plan_from_core]
set use [plan_row_use [dict get $plan roles] [dict get $plan slots] [dict get $plan width] \
  [dict get $plan height]]
puts [format "Utilization: core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, keep-outs %.1f um2, rows %.1f um2" \
  [dict get $plan width] [dict get $plan height] [dict get $use cells] [dict get $use macros] \
  [dict get $use keepouts] [dict get $use rows]]
puts [format "Utilization: %.1f%% of the row area" [expr {100 * [dict get $use utilization]}]]

# The spare islands that placement adds, from its list
if {[info exists ::env(MBP_SPARE_LIST)] && [file exists $::env(MBP_SPARE_LIST)]} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set spare_area 0.0
  set spare_cells 0
  set file [open $::env(MBP_SPARE_LIST)]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    set master [[ord::get_db] findMaster [lindex $line 2]]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr spare_cells
  }
  close $file
  puts [format "Utilization: %.1f%% of the row area with the %d spare cells (%.1f um2)" \
    [expr {100 * ([dict get $use cells] + $spare_area) / [dict get $use rows]}] $spare_cells $spare_area]
}
