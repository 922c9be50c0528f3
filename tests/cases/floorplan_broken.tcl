# A floorplan that breaks its targets: one bank turned round and an update pin on the east edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}
set pin [lindex [[$block findBTerm upd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {[$die xMax] - $width}] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + $width}]
