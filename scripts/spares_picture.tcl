# Layout with its spare islands and used spares drawn: SPARES_DEF and SPARES_USED in, SPARES_PNG out
set layout_def $::env(SPARES_DEF)
source [file join [file dirname [info script]] picture_setup.tcl]

set block [ord::get_db_block]

# Island outlines
set boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_[a-z0-9]+_\d+$} [$inst getName] -> island]} {
    continue
  }
  set box [$inst getBBox]
  set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $island]} {
    lassign [dict get $boxes $island] x0 y0 x1 y1
    set outline [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set boxes $island $outline
}
if {![dict size $boxes]} {
  puts "No spare cells in $::env(SPARES_DEF)"
  exit 1
}

# The picture draws no highlight without the GUI, so each island gets an M9 obstruction 1.5 um
# wider than itself, in this session only. Supply straps and signal wires are hidden.
set margin [expr {round(1.5 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set layer [[ord::get_db_tech] findLayer M9]
dict for {island outline} $boxes {
  lassign $outline x0 y0 x1 y1
  odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
puts "Spare islands drawn: [dict size $boxes]"

# Used spares, named by the ECO's record
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set record [open $::env(SPARES_USED)]
  foreach line [split [read $record] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set name [lindex [split $line "\t"] 0]
    if {[lsearch -exact $used $name] < 0} {
      lappend used $name
    }
  }
  close $record
}

# Each used spare gets a box 1 um wider than itself on Pad. Pad is drawn last, so the box keeps
# its own colour over the island's M9 box.
set margin [expr {round(1.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set layer [[ord::get_db_tech] findLayer Pad]
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "Used spare $name is not in $::env(SPARES_DEF)"
    exit 1
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
if {[llength $used]} {
  puts "Used spares drawn: [llength $used]"
}

save_image -width 1000 {*}$picture_options \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(SPARES_PNG)
