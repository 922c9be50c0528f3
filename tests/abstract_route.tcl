# Chip-level route of the block's abstract, its pins to the die's edge and a grid on its straps
source [file join [file dirname [info script]] .. flow wire_shapes.tcl]

set started [clock milliseconds]
set abstract $::env(MBP_ABSTRACT_LEF)
set folder $::env(MBP_ROUTE_DIR)
file mkdir $folder

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc touch {a b} {
  foreach shape_a $a {
    foreach shape_b $b {
      lassign $shape_a layer_a x0 y0 x1 y1
      lassign $shape_b layer_b u0 v0 u1 v1
      if {$layer_a eq $layer_b && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
        return 1
      }
    }
  }
  return 0
}

read_lef $::env(TECH_LEF)
read_lef $abstract
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster yardang_mbp]
if {$master eq "NULL"} {
  puts "FAIL no macro yardang_mbp in $abstract"
  exit 1
}
set micron [$tech getDbUnitsPerMicron]
puts "abstract route of $abstract"

# Chip
# The block sits in the middle of the die with the same margin on every side. The margin is a
# whole multiple of 8.64 um, the least common multiple of the track pitches of M1 to M9 and of
# the row height, so that the block's pins stay on the chip's tracks.
set margin [expr {4 * 8640}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
set signals {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    lappend signals [list [$mterm getName] [$mterm getIoType]]
  }
}

set def [open $folder/chip_in.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN chip ;"
puts $def "UNITS DISTANCE MICRONS $micron ;\nDIEAREA ( 0 0 ) ( $width $height ) ;"
puts $def "COMPONENTS 1 ;\n- u_mbp yardang_mbp + FIXED ( $margin $margin ) N ;\nEND COMPONENTS"
puts $def "PINS [llength $signals] ;"
foreach signal $signals {
  lassign $signal name direction
  puts $def "- $name + NET $name + DIRECTION $direction + USE SIGNAL ;"
}
puts $def "END PINS\nSPECIALNETS 2 ;\n- VDD ( u_mbp VDD ) + USE POWER ;\n- VSS ( u_mbp VSS ) + USE GROUND ;"
puts $def "END SPECIALNETS\nNETS [llength $signals] ;"
foreach signal $signals {
  set name [lindex $signal 0]
  puts $def "- $name ( PIN $name ) ( u_mbp $name ) + USE SIGNAL ;"
}
puts $def "END NETS\nEND DESIGN"
close $def

read_def $folder/chip_in.def
set block [ord::get_db_block]
$block setCoreArea [odb::new_Rect 0 0 $width $height]
source $::env(MAKE_TRACKS)

# Pins on the die's edge
place_pins -hor_layers M4 -ver_layers M5

# Chip grid
# M9 straps of the block's width and pitch, in line with the block's own, and M8 straps across
# the die. The grid generator stops the chip's M9 straps short of the block, so the supply goes in
# on M8. The M8 pairs lie halfway between the block's own M8 pairs (6.48 and 9.68 um above its
# lower edge, every 21.6 um), where the block has no M8, and the grid named block puts the vias
# from them up to its M9 straps.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set straps {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$mterm getName] [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  puts "FAIL no M9 supply pins in $abstract"
  exit 1
}
set pitch 21.6
set ground [lindex [lsort -integer -index 1 [lsearch -all -inline -index 0 $straps VSS]] 0]
set offset [expr {fmod(([lindex $ground 1] + [lindex $ground 3]) / 2.0 / $micron, $pitch)}]

define_pdn_grid -name chip -voltage_domains CORE -pins M9
add_pdn_stripe -grid chip -layer M8 -width 1.6 -spacing 1.6 -pitch $pitch -offset 8.64
add_pdn_stripe -grid chip -layer M9 -width 1.6 -spacing 1.6 -pitch $pitch -offset $offset
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name block -voltage_domains CORE -macro -instances u_mbp -grid_over_pg_pins -halo {0 0 0 0}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch 0.114
set status [catch {pdngen} message]
verdict [expr {$status == 0}] "grid built[expr {$status ? ": $message" : ""}]"

# Each M9 strap of the block needs a via of the chip's grid inside it.
set joined 0
foreach strap $straps {
  lassign $strap name x0 y0 x1 y1
  set found 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
      if {[[[$sbox getBlockVia] getTopLayer] getName] eq "M9" && [$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 &&
          [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
        set found 1
      }
    }
  }
  incr joined $found
}
verdict [expr {$joined == [llength $straps]}] "grid: $joined of [llength $straps] M9 straps of the block joined"
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -error_file $folder/$net.rpt} message]
  verdict [expr {$status == 0 && $message == 1}] "grid: $net connected[expr {$status ? ": $message" : ""}]"
}

# Signal route
set_routing_layers -signal M2-M7
set status [catch {global_route -guide_file $folder/route.guide} message]
verdict [expr {$status == 0}] "global route of [llength $signals] nets[expr {$status ? ": $message" : ""}]"
if {$status == 0} {
  file delete $folder/drc.rpt
  set status [catch {detailed_route -output_drc $folder/drc.rpt} message]
  if {$status == 0 && [file readable $folder/drc.rpt]} {
    set report [open $folder/drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    verdict [expr {$markers == 0}] "detailed route: $markers violations in the router's report"
  } else {
    verdict 0 "detailed route left no report[expr {$status ? ": $message" : ""}]"
  }
} else {
  verdict 0 "detailed route not run"
}

# Wiring
# Each net is traced through its metal alone: wire pieces and vias that touch on a layer are
# joined, and both of the net's pins must end up in one piece.
set unrouted 0
set open 0
foreach signal $signals {
  set name [lindex $signal 0]
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    continue
  }
  set outer {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend outer [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set inner {}
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend inner [list [[$box getTechLayer] getName] [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }

  # Pieces reached from the die's pin, until the block's pin is among them
  set left {}
  foreach piece [wire_pieces [$net getWire]] {
    lappend left [lindex $piece 1]
  }
  set reached [list $outer]
  set joined 0
  while {[llength $reached] > 0} {
    set piece [lindex $reached end]
    set reached [lrange $reached 0 end-1]
    if {[touch $piece $inner]} {
      set joined 1
      break
    }
    set rest {}
    foreach other $left {
      if {[touch $piece $other]} {
        lappend reached $other
      } else {
        lappend rest $other
      }
    }
    set left $rest
  }
  if {!$joined} {
    incr open
  }
}
set routed [expr {[llength $signals] - $unrouted - $open}]
verdict [expr {$routed == [llength $signals]}] \
  "wiring: $routed of [llength $signals] nets routed from pin to pin, $unrouted without wire, $open open"

# Chip metal over the block's obstructions
# The router may let a wire into a pin that an obstruction covers, so the chip's wires and grid
# are compared with the obstructions themselves.
array set blocked {}
foreach box [$master getObstructions] {
  lappend blocked([[$box getTechLayer] getName]) [odb::newSetFromRect [expr {[$box xMin] + $margin}] \
    [expr {[$box yMin] + $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
array set chip {}
proc add_shape {name rect} {
  global chip blocked
  if {[info exists blocked($name)]} {
    lappend chip($name) [odb::newSetFromRect {*}$rect]
  }
}

foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach piece [wire_pieces $wire] {
      foreach shape [lindex $piece 1] {
        add_shape [lindex $shape 0] [lrange $shape 1 end]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach shape [sbox_rects $sbox] {
        add_shape [lindex $shape 0] [lrange $shape 1 end]
      }
    }
  }
}

set crossings 0
foreach name [lsort [array names chip]] {
  set overlap [llength [odb::getRectangles [odb::andSet [odb::orSets $chip($name)] [odb::orSets $blocked($name)]]]]
  if {$overlap > 0} {
    puts "obstructions: $overlap pieces of chip metal over the block's obstructions on $name"
  }
  incr crossings $overlap
}
verdict [expr {$crossings == 0}] "obstructions: $crossings pieces of chip metal over the block's obstructions"

write_def $folder/chip.def
puts [format "run time %.1f s on %d threads" [expr {([clock milliseconds] - $started) / 1000.0}] [thread_count]]
if {$failures} {
  puts "abstract route: $failures failures"
  exit 1
}
puts "abstract route: pass"
