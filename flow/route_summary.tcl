# Summary of the routed design for the route check: wiring, supplies, placement and timing
set block [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/6_route_summary.txt w]

# Nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "unrouted net [$net getName]"
  }
}
puts $summary "unrouted_nets $unrouted"

# Supply pins left without a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unconnected
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $summary "unconnected_supply_pins $unconnected"

# Placement, macros included
set illegal [catch {check_placement -verbose} message]
puts $summary "illegal_placement $illegal"
if {$illegal} {
  puts "check_placement: $message"
}

# Timing in the functional mode: setup at the slow corner, hold at the fast one. The constraints
# are read again from the project as the tree stands, so that a line that matches nothing shows in
# this step's log. Scan shift is timed by sign-off alone.
set ::clock_tree_built 1
read_sdc $::env(MBP_SDC)
set_propagated_clock [all_clocks]
puts $summary "setup_slack [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "hold_slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
# An input that drives nothing has no path at all, so it is counted apart from the unconstrained
# endpoints.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
puts $unconstrained
set count 0
set unread 0
foreach name [regexp -all -inline -line {^\s+\S+$} $unconstrained] {
  set name [string trim $name]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
    incr unread
  } else {
    incr count
  }
}
puts $summary "unconstrained_endpoints $count"
puts $summary "unread_inputs $unread"
close $summary
