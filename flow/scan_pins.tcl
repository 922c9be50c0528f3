# After global placement: the scan chains are stitched by the cells' final places, and the pins
# are placed again beside what they now connect to, the scan ports among them, which had no net
# when the pins were first placed.
source [file join [file dirname [info script]] scan_stitch.tcl]
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
