# A macro's clock gate moved 40 um away from the macro's clock pin
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_gate.u_icg [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 40 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y
    break
  }
}
