# The clock gate of one macro moved 40 um away from the macro's clock pin
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  lassign [$gate getLocation] x y
  $gate setLocation [expr {$x + 40 * [[ord::get_db_tech] getDbUnitsPerMicron]}] $y
  break
}
