# Abstract as release 1.0 wrote it: every layer in use blocked over the whole die, pins included

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MBP_HANDOFF_DEF)
write_abstract_lef -bloat_occupied_layers $::env(MBP_HANDOFF_LEF)
