# Spare flops are sinks of the tree now, and are kept from here on like the other spares.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# Port budgets count from the mean clock arrival, which exists only once the tree stands, so the
# constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(MBP_SDC)
estimate_parasitics -placement

# Tree figures before repair
report_clock_skew -setup -digits 1
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/4_cts_latency.rpt

# Registers and clock gates stay where the tree was built for them until the global route
# stage's repairs are done (flow/clock_leaves.tcl frees them). The repairs move a register that
# they size up in a full row to the next gap with room, often a macro column away, and its leaf
# buffer then drives a long wire. Held firm, registers keep their size as well.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "Registers and clock gates held in place: $held"

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/4_cts_hold.rpt
