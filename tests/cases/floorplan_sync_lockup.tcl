# A scan chain that carries a synchronizer's first stage into a lockup latch: the flop before the
# first lockup latch is renamed as a synchronizer, whose data comes from logic, not from a stage
set block [ord::get_db_block]
set lockup ""
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set lockup $inst
    break
  }
}
if {$lockup eq ""} {
  error "no lockup latch to break"
}
set net [[$lockup findITerm D] getNet]
set flop ""
for {set step 0} {$step < 8 && $flop eq ""} {incr step} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    break
  }
  if {[string match SDF* [[$driver getMaster] getName]]} {
    set flop $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
if {$flop eq ""} {
  error "no flop found before [$lockup getName]"
}
$flop rename u_broken_sync.sync_meta
