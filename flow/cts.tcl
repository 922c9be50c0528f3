# Clock tree estimates on M5, the layer the tree's upper levels are routed on. The platform's
# figure for clock wires is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
estimate_parasitics -placement

# Sinks of the core clock before the tree
set core_sinks [all_registers -clock core_clk -clock_pins]
puts "core_clk reaches [llength $core_sinks] register and macro clock pins"

# Hold repair keeps nothing in hand past its margin (the make include names the hook)
source $::env(MBP_HOLD_REPAIR_TCL)
