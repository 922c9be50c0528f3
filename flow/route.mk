# YARDANG-MBP settings from the clock tree on

# Clock tree: one tree from the southwest pin, its long first wire buffered to the centre of the
# sinks, upper levels on M5 and above with a wider rule, and skew bounded below the target so that
# routing keeps a reserve
export MBP_SDC = $(PROJECT_ROOT)/constraints/func.sdc
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts.tcl
export CTS_ARGS = -root_buf BUFx24_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 35 -apply_ndr half
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl

# Scan reorder once the tree stands: in the order of a chain's clock leaves, a step to a leaf that
# the clock reaches later costs this many microns of wire per ps
export MBP_SCAN_SKEW_COST = 5

# Repair margins at both corners, in ps. The hold margin is the hold goal at sign-off (5 ps) plus
# how far the global route's estimate ran ahead of sign-off at FF on route run 7 (4 ps), as the run
# record "Scan chains by clock leaf" derives under "Hold margin". The repairs pad nothing past it.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 9

# Global route; afterwards a leaf buffer that drives one register alone follows that register when
# repair has moved it further than this many microns
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/clock_leaves.tcl
export MBP_CLOCK_LEAF_REACH = 20

# The scan enable tree's slew repair in the same step keeps this share of each slew limit in hand,
# in percent
export MBP_SCAN_ENABLE_SLEW_MARGIN = 10
# Buffer at the scan enable's pin, ahead of its tree
export MBP_SCAN_ENABLE_PORT_BUFFER = BUFx4_ASAP7_75t_L

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/route_summary.tcl
