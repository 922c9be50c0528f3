# One mode's constraints written out on the routed block, with the port budgets tied to a register pin

# Both corners, each with its sign-off parasitics
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MBP_HANDOFF_DEF)
read_spef -corner slow $::env(MBP_HANDOFF_SPEF_SLOW)
read_spef -corner fast $::env(MBP_HANDOFF_SPEF_FAST)

# The constraints count the port budgets from the mean clock arrival, which they find only once the
# tree is built. write_sdc then names the register pin nearest that mean at both corners.
set ::clock_tree_built 1
read_sdc $::env(MBP_HANDOFF_MODE)
write_sdc $::env(MBP_HANDOFF_SDC)
