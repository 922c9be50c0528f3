# Timing at placement: setup at the slow corner, hold at the fast one
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/3_place_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -format end \
  > $::env(REPORTS_DIR)/3_place_setup_ends.rpt

# Scan enable fanout, which a buffer tree must carry
set scan_enable [[ord::get_db_block] findNet scan_en]
puts "scan_en drives [llength [$scan_enable getITerms]] pins directly"

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
