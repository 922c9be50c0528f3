# Routing-layer rectangles of wires, vias and supply shapes in the database

# Shapes of a routed wire, as pieces of one segment, patch or via, each with its rectangles on the
# routing layers. The paths give segments and vias, and the patches are read from the wire's
# own code, because the paths leave them out.
proc wire_pieces {wire} {
  set pieces {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [odb::dbWirePathShape_shape_get $step]
      if {![$shape isVia]} {
        lappend pieces [list wire [list [list [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      set rects {}
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      lappend pieces [list via $rects]
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code == $::odb::dbWireDecoder_RECT} {
      lassign [$decoder getPoint] x y
      lassign [$decoder getRect] x0 y0 x1 y1
      lappend pieces [list wire [list [list [[$decoder getLayer] getName] \
        [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]]]
    }
  }
  return $pieces
}

# Rectangles of a supply wire or via on the routing layers
proc sbox_rects {sbox} {
  if {![$sbox isVia]} {
    return [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
  }
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  lassign [$sbox getViaXY] x y
  set rects {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "ROUTING"} {
      lappend rects [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $rects
}
