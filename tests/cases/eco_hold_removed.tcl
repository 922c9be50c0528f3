# Routed database with hold buffers taken out before the worst hold ends, for the ECO's broken case
source [file join [file dirname [info script]] .. .. flow eco_timing.tcl]

proc worst_hold {} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set block [ord::get_db_block]
set ends [lmap path [find_timing_paths -path_delay min -scenes FF -group_path_count 2000 \
  -endpoint_path_count 1 -sort_by_slack] { sta::sta_to_db_pin [get_property $path endpoint] }]
# Worst end first, until hold misses by 5 ps. The nets that a removed buffer joined keep no wires.
set removed {}
foreach end $ends {
  set buffers {}
  set nets {}
  set net [$end getNet]
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]]} {
      break
    }
    lappend buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $buffers]} {
    continue
  }
  remove_buffers {*}$buffers
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  lappend removed {*}$buffers
  if {[worst_hold] < -5} {
    break
  }
}
if {[worst_hold] >= 0} {
  utl::error FLW 930 "Hold still met at FF after [llength $removed] hold buffers were removed."
}
puts [format "ECO broken case: %d hold buffers removed, hold at FF %.1f ps: %s" [llength $removed] \
  [worst_hold] $removed]
write_db $::env(MBP_ECO_BROKEN)
