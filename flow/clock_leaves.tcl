# After the repairs of the global route stage: the scan enable tree is repaired for slew, a leaf
# buffer of the clock tree that drives one register alone follows it if that register stands far
# away, hold is repaired once more, and the registers and clock gates held since the tree stage are
# freed. The nets that change are routed again.
set block [ord::get_db_block]
set reach [expr {round($::env(MBP_CLOCK_LEAF_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
global_route -start_incremental
source [file join [file dirname [info script]] scan_enable.tcl]

set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1} {
    continue
  }
  lassign [$output getAvgXY] ok x0 y0
  lassign [[lindex $sinks 0] getAvgXY] ok x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) <= $reach} {
    continue
  }
  lassign [[[lindex $sinks 0] getInst] getLocation] x y
  puts [format "Clock leaf %s follows %s over %.1f um" [$inst getName] \
    [[[lindex $sinks 0] getInst] getName] [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
global_route -end_incremental
puts "Clock leaves moved to their registers: $moved"

# Hold once more
# The slew repair above works on every net with its margin, and also sizes up drivers of long data
# nets, which speeds up paths that the stage's hold repair had left at its margin (in final route
# run 3 a mirror macro's write data input lost 15 ps at FF that way). Hold is repaired again on the
# new routes, but only where an end has fallen below the margin, since each call also pads ends
# that meet it narrowly (596 buffers on a layout that had none below it).
estimate_parasitics -global_routing
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Worst hold after the slew repair: %.1f ps" $hold_worst]
if {$hold_worst < $::env(HOLD_SLACK_MARGIN)} {
  global_route -start_incremental
  repair_timing_helper -hold
  detailed_placement
  global_route -end_incremental
}

# Registers and clock gates were held in place from the tree stage on (flow/cts_repair.tcl). Spares
# were fixed at placement and stay so.
set freed 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "Registers and clock gates freed: $freed"

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
