# Abstract of the routed block, with obstructions that leave every pin open to the chip
source [file join [file dirname [info script]] wire_shapes.tcl]

foreach lef [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(MBP_HANDOFF_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc microns {value} {
  global micron
  string trimright [string trimright [format %.4f [expr {double($value) / $micron}]] 0] .
}

# Pin cut-outs
# Each pin shape is cut out with the minimum spacing of its layer around it. That hides no metal
# of another net in a clean layout, and the check below makes sure of it. The cover around a
# cut-out is written with the layer's minimum width as its design rule width, or the router would
# ask the spacing of wide metal (72 nm on M4 and M5) and find no way onto the pin.
set holes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      lappend holes [list [$layer getName] [[$bterm getNet] getName] \
        [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
          [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]]
    }
  }
}

# Cut-outs by layer and die edge, each group with its bounding box
array set groups {}
foreach hole $holes {
  lassign $hole name net rect
  set side [expr {[lindex $rect 0] < [$die xMin] ? "west" : [lindex $rect 2] > [$die xMax] ? "east" :
    [lindex $rect 1] < [$die yMin] ? "south" : [lindex $rect 3] > [$die yMax] ? "north" : "area"}]
  lappend groups($name,$side) $hole
}
array set envelopes {}
foreach key [array names groups] {
  set envelope [lindex $groups($key) 0 2]
  foreach hole $groups($key) {
    lassign [lindex $hole 2] x0 y0 x1 y1
    set envelope [list [expr {min($x0, [lindex $envelope 0])}] [expr {min($y0, [lindex $envelope 1])}] \
      [expr {max($x1, [lindex $envelope 2])}] [expr {max($y1, [lindex $envelope 3])}]]
  }
  lappend envelopes([lindex [split $key ,] 0]) [list $envelope $groups($key)]
}

# Checks of the block's own shapes
# Metal of another net must not lie in a cut-out. Because the cover counts as narrow metal, a
# wide shape must also keep the spacing of wide metal, less the minimum spacing, from the edge.
array set margin {}
foreach name [array names envelopes] {
  set layer [$tech findLayer $name]
  set margin($name) [expr {[$layer getSpacing [$die dx] [$die dx]] - [$layer getSpacing]}]
}
set hidden 0
array set wide {}
proc inspect {name owner rect} {
  global envelopes hidden wide margin die tech
  if {![info exists envelopes($name)]} return
  foreach group $envelopes($name) {
    lassign $group envelope members
    if {![overlaps $rect $envelope]} continue
    foreach hole $members {
      if {[lindex $hole 1] ne $owner && [overlaps $rect [lindex $hole 2]]} {
        puts "abstract: $owner on $name at [lmap value $rect {microns $value}] lies in the cut-out of [lindex $hole 1]"
        incr hidden
      }
    }
  }
  lassign $rect x0 y0 x1 y1
  set edge [expr {min($x0 - [$die xMin], [$die xMax] - $x1, $y0 - [$die yMin], [$die yMax] - $y1)}]
  if {$edge < $margin($name) && min($x1 - $x0, $y1 - $y0) > [[$tech findLayer $name] getWidth]} {
    puts "abstract: wide shape of $owner on $name at [lmap value $rect {microns $value}] near the edge"
    incr wide($name)
  }
}

# Layers covered whole
# A layer that carries signal wires, or geometry of a cell or macro, is dense all over the block,
# so it is covered from edge to edge. Cut layers are left out, as in the tool's own abstract.
array set whole {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach piece [wire_pieces $wire] {
    lassign $piece kind shapes
    foreach shape $shapes {
      set name [lindex $shape 0]
      if {$kind eq "wire"} {
        set whole($name) 1
      }
      inspect $name [$net getName] [lrange $shape 1 end]
    }
  }
}

# Cells and macros are checked by their outline on each layer that they use.
set layers_of {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![dict exists $layers_of $master_name]} {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    set names {}
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] ne "CUT" && [$layer getName] ni $names} {
        lappend names [$layer getName]
        set whole([$layer getName]) 1
      }
    }
    dict set layers_of $master_name $names
  }
  set bbox [$inst getBBox]
  foreach name [dict get $layers_of $master_name] {
    inspect $name [$inst getName] [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  }
}

# Layers of the grid alone
# Above the signal layers only the supply straps and their vias remain. Those layers get the
# straps' own shapes, so that the chip can route and run its own grid between them.
proc add_shape {name rect} {
  global cover
  set piece [odb::newSetFromRect {*}$rect]
  if {[info exists cover($name)]} {
    set cover($name) [odb::orSet $cover($name) $piece]
  } else {
    set cover($name) $piece
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      foreach shape [sbox_rects $sbox] {
        set name [lindex $shape 0]
        set rect [lrange $shape 1 end]
        inspect $name [$net getName] $rect
        if {![info exists whole($name)]} {
          add_shape $name $rect
        }
      }
    }
  }
}
foreach name [array names whole] {
  set cover($name) [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}

array set cut {}
foreach hole $holes {
  lassign $hole name net rect
  if {[info exists cover($name)]} {
    set cover($name) [odb::subtractSet $cover($name) [odb::newSetFromRect {*}$rect]]
  }
  incr cut($name)
}

set faults $hidden
foreach name [array names wide] {
  if {[info exists whole($name)]} {
    incr faults $wide($name)
  }
}
if {$faults > 0} {
  error "$faults shapes of the block are hidden by the cut-outs or too close to the edge"
}
puts "abstract: [llength $holes] pin shapes cut out, no metal of another net in their cut-outs"

# Obstructions in the tech's layer order
set obstructions {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![info exists cover($name)]} continue
  set count [expr {[info exists cut($name)] ? $cut($name) : 0}]
  set rects [odb::getRectangles $cover($name)]
  if {[llength $rects] == 0} {
    puts "abstract $name: no obstruction, $count pin shapes"
    continue
  }
  if {$count > 0 && [info exists whole($name)]} {
    lappend obstructions "    LAYER $name DESIGNRULEWIDTH [microns [$layer getWidth]] ;"
  } else {
    lappend obstructions "    LAYER $name ;"
  }
  set area 0.0
  foreach rect $rects {
    lappend obstructions "     RECT  [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]] ;"
    set area [expr {$area + double([$rect dx]) * [$rect dy]}]
  }
  puts [format "abstract %s: %d rectangles over %.2f%% of the block, %d pin shapes cut out" $name \
    [llength $rects] [expr {100.0 * $area / ([$die dx] * double([$die dy]))}] $count]
}

# Abstract
# The tool writes the macro and its pins. Its obstructions, one rectangle over the die on every
# layer in use, are replaced by the ones above.
set draft $::env(MBP_HANDOFF_LEF).draft
write_abstract_lef -bloat_occupied_layers $draft
set file [open $draft]
set lines [split [read $file] "\n"]
close $file
set first [lsearch -regexp $lines {^\s*OBS\s*$}]
if {$first < 0} {
  error "no obstruction section in $draft"
}
set last [lsearch -regexp -start $first $lines {^\s*END\s*$}]
set file [open $::env(MBP_HANDOFF_LEF) w]
puts -nonewline $file [join [concat [lrange $lines 0 $first] $obstructions [lrange $lines $last end]] "\n"]
close $file
file delete $draft
