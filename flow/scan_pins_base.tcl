# Scan stitch and port buffers, every pin checked on its place in the pin order, and the macro clock
# gates beside their macros
source [file join [file dirname [info script]] scan_pins.tcl]

source [file join [file dirname [info script]] pins_base.tcl]

source [file join [file dirname [info script]] macro_gates.tcl]
