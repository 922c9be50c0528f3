# Power grid: M1 and M2 rails, M5 and M6 straps over the macros' M4 pins, M7 to an M8 and M9 mesh
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and macros share one grid, with its pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(MBP_M5_STRAP) width spacing pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset 0.300
lassign $::env(MBP_M6_STRAP) width spacing pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset 0.513
lassign $::env(MBP_M7_STRAP) width spacing pitch
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
lassign $::env(MBP_M8_STRAP) width spacing pitch
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
lassign $::env(MBP_M9_STRAP) width spacing pitch
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]

# Vias above M6 get a cut pitch of their own: the default arrays break the via spacing rules of
# V6 and the wire rules at V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {0 0 0 0} -default
add_pdn_connect -grid macros -layers {M4 M5}
