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
