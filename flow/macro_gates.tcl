# Each macro's clock gate on the row site nearest to the macro's clock pin, so that the gated clock
# runs a short wire with no tree of its own. The detailed placement legalizes the gates from here.
set block [ord::get_db_block]
set rows [$block getRows]
set moved 0
set farthest 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set clock_pin [$macro findITerm clk]
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 940 "The clock pin of [$macro getName] is not driven by a clock gate."
  }

  # nearest site
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set width [[$gate getMaster] getWidth]
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set x [expr {min(max($pin_x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
    set site_width [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
    set y [$box yMin]
    set distance [expr {abs($x + $width / 2 - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  lassign $best distance x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr moved
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "Macro clock gates placed beside their clock pins: %d, farthest %.2f um" $moved \
  [expr {$farthest / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
