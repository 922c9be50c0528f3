# Scan stitch and port buffers as in the base, then every pin back on the base's place
source [file join [file dirname [info script]] scan_pins.tcl]

source [file join [file dirname [info script]] pins_base.tcl]
