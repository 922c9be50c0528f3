# Scan enable tree against the slew limits
# The constraints hold scan_en by case analysis, and the repairs see no slew on a constant net,
# while sign-off holds every pin of the tree to the library's slew limit in both modes. The tree is
# repaired here with the case lifted, and with a margin for what detailed routing adds. The case
# goes back to the value of the functional constraints.
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_design -slew_margin $::env(MBP_SCAN_ENABLE_SLEW_MARGIN)
set_case_analysis 0 $scan_enable
