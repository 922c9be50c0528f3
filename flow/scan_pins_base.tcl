# Scan stitch and port buffers, then every pin checked on its place in the pin order
source [file join [file dirname [info script]] scan_pins.tcl]

source [file join [file dirname [info script]] pins_base.tcl]
