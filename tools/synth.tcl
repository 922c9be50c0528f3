# Synthesis of the block at the slow corner, run by tools/synth.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count 4

# Libraries
foreach library $::env(SYNTH_LIBS) {
    read_liberty $library
}
# The port driver of the constraints is an RVT buffer, so its library is read for timing with every cell barred.
read_liberty -dont_use *_ASAP7_75t_R $::env(SYNTH_DRIVER_LIB)
foreach library $::env(SYNTH_MACRO_LIBS) {
    read_liberty $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers stay by name and polarity, for the equivalence checks of sign-off.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -low {TIELOx1_ASAP7_75t_L L} -high {TIEHIx1_ASAP7_75t_L H} -per_port

# Design and constraints
set defines {}
foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top -parameter DEPTH=$::env(SYNTH_DEPTH) {*}$defines {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The ECO level's tie cells stay as written, so that a metal change can move each bit to
# another tie.
set_dont_touch [get_cells -hierarchical *gen_eco_level*]

# Build
file delete -force $out/stages
synthesize -stages $out/stages

# Reports and netlist
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
