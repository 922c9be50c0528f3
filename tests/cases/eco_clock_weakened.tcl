# Routed database with one clock leaf driver made weaker, for the ECO's clock slew broken case. The
# leaf whose clock pins have the worst slew at TT gets the smallest buffer of its family, so that
# its pins miss the sign-off's 60 ps at TT; the ECO must find them and make the driver stronger.
source [file join [file dirname [info script]] .. .. flow eco_timing.tcl]

proc worst_clock_slew {pins} {
  set scenes [list [sta::find_scene TT] [sta::find_scene shift_TT]]
  set worst 0.0
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 2])}]
    }
  }
  return $worst
}

set ranked {}
foreach pin [all_registers -clock_pins] {
  lappend ranked [list [worst_clock_slew [list $pin]] $pin]
}
set weakened ""
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  set pin [lindex $entry 1]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [$driver instance]
  set from [get_name [$inst liberty_cell]]
  if {![regexp {^BUFx[0-9]+f?(_.*)$} $from -> flavor] || [string match BUFx2_* $from]} {
    continue
  }
  replace_cell $inst [lindex [get_lib_cells */BUFx2$flavor] 0]
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  set slew [worst_clock_slew $loads]
  if {$slew > 60.0} {
    set weakened [list [get_full_name $inst] $from $slew]
    break
  }
  replace_cell $inst [lindex [get_lib_cells */$from] 0]
}
if {$weakened eq ""} {
  utl::error FLW 931 "No clock leaf driver misses 60 ps at TT as BUFx2."
}
# The smaller cell's pins lie elsewhere, so the nets on its pins keep no wires.
set block [ord::get_db_block]
foreach iterm [[$block findInst [lindex $weakened 0]] getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts [format "ECO clock broken case: %s %s -> BUFx2, worst load %.1f ps at TT" {*}$weakened]
write_db $::env(MBP_ECO_BROKEN)
