# Timing model of the routed block at one corner

# One corner a session: with two corners loaded, the fast model takes the slow clock-to-output times.
foreach library $::env([string toupper $::env(CORNERS)]_LIB_FILES) {
  read_liberty $library
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MBP_HANDOFF_DEF)
read_sdc $::env(MBP_HANDOFF_SDC)
read_spef $::env(MBP_HANDOFF_SPEF)

# The model counts every arc from the block's clock pins, so the tree's own delay goes into it and
# no source latency does.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

report_clock_latency -digits 1
write_timing_model $::env(MBP_HANDOFF_LIB)
