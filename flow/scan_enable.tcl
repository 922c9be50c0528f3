# Scan enable tree against the slew limits
# The constraints hold scan_en by case analysis, and the repairs see no slew on a constant net,
# while sign-off holds every pin of the tree to the library's slew limit in both modes. The tree is
# repaired here with the case lifted, and with a margin for what detailed routing adds. The case
# goes back to the value of the functional constraints.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable

# Port buffer
# Port buffering leaves out an input under case analysis, so scan_en reached its first loads with
# no buffer. The shift mode times its change, and sign-off wants a buffer at every port that
# switches. The buffer stands at the pin, and the tree below it is built by the repair.
set port_box [[lindex [[[ord::get_db_block] findNet scan_en] getBTerms] 0] getBBox]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
insert_buffer -buffer_cell $::env(MBP_SCAN_ENABLE_PORT_BUFFER) -net scan_en \
  -location [list [expr {[$port_box xCenter] / double($micron)}] [expr {[$port_box yCenter] / double($micron)}]] \
  -buffer_name scan_en_port -net_name scan_en_port
repair_design -slew_margin $::env(MBP_SCAN_ENABLE_SLEW_MARGIN)
set_case_analysis 0 $scan_enable
