# ECO of the routed layout on the sign-off's parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_timing.tcl]

set block [ord::get_db_block]
set record [open $::env(MBP_ECO_RECORD) w]
foreach stale {6_final.odb 6_final.def 6_final.v 6_final.gds} {
  file delete -force [file join $::env(RESULTS_DIR) $stale]
}

# Worst slack, failing ends and their total at each scene, in ps
proc eco_slacks {} {
  set slacks {}
  foreach name {SS TT FF shift_SS shift_TT shift_FF} {
    foreach side {max min} {
      set worst ""
      set failing 0
      set total 0.0
      foreach path [find_timing_paths -path_delay $side -scenes $name -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        incr failing
        set total [expr {$total + $slack}]
      }
      foreach path [find_timing_paths -path_delay $side -scenes $name -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks $name $side [list $worst $failing $total]
    }
  }
  dict set slacks electrical [list [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $slacks
}

proc eco_violations {slacks} {
  set count [tcl::mathop::+ {*}[dict get $slacks electrical]]
  dict for {scene sides} $slacks {
    if {$scene ne "electrical"} {
      incr count [expr {[lindex [dict get $sides max] 1] + [lindex [dict get $sides min] 1]}]
    }
  }
  return $count
}

proc eco_table {record title slacks} {
  puts $record "$title\n"
  puts $record [format "%-10s %10s %8s %12s %10s %8s %12s" Scene "Setup ps" Failing "Setup TNS" \
    "Hold ps" Failing "Hold TNS"]
  dict for {scene sides} $slacks {
    if {$scene eq "electrical"} {
      continue
    }
    lassign [dict get $sides max] setup setup_failing setup_total
    lassign [dict get $sides min] hold hold_failing hold_total
    puts $record [format "%-10s %+10.1f %8d %12.1f %+10.1f %8d %12.1f" $scene $setup $setup_failing \
      $setup_total $hold $hold_failing $hold_total]
  }
  lassign [dict get $slacks electrical] slew capacitance fanout
  puts $record "\nSlew violations $slew, capacitance $capacitance, fanout $fanout\n"
}

# Clock pins' slew at the typical corner in both modes. The sign-off holds every register's clock
# pin to 60 ps there on this kit, which neither the tree builder nor the Liberty limits ask for.
set clock_slew_limit 60.0
proc eco_clock_slews {limit} {
  set scenes [list [sta::find_scene TT] [sta::find_scene shift_TT]]
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([$vertex slew_scenes_string rise $scenes max 0 2], \
      [$vertex slew_scenes_string fall $scenes max 0 2])}]
    if {$slew > $limit} {
      dict set over [get_full_name $pin] [list $pin $slew]
    }
  }
  return $over
}

proc eco_clock_table {record title over limit} {
  puts $record "$title: [dict size $over] clock pins over $limit ps at TT"
  dict for {name entry} $over {
    puts $record [format "  %-60s %6.1f ps" $name [lindex $entry 1]]
  }
  puts $record ""
}

# Hold margin of the ECO, in ps: ends under it at any scene are repaired like ends that miss. The
# macros' views are typical only, and flat timing at the chip has read hold inside a block 4 to 6
# ps worse than the block alone (signoff help closing). The margin is 1 ps over the 5 ps goal,
# because this session times with the kit's libraries and sign-off with its own copies: on the
# first release 1.4 base layout a macro address end read 4.9 ps at sign-off and over 5.0 here.
set hold_margin 6.0
proc eco_thin_holds {margin} {
  set thin [dict create]
  foreach scene {SS TT FF shift_SS shift_TT shift_FF} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $thin $name] || $slack < [dict get $thin $name]} {
        dict set thin $name $slack
      }
    }
  }
  return $thin
}

proc eco_hold_table {record title thin margin} {
  puts $record "$title: [dict size $thin] hold ends under $margin ps"
  dict for {name slack} $thin {
    puts $record [format "  %-60s %+6.1f ps" $name $slack]
  }
  puts $record ""
}

set before [eco_slacks]
puts $record "ECO of $::env(MBP_ECO_START)"
puts $record "Parasitics of the sign-off from $::env(MBP_ECO_PARASITICS)\n"
eco_table $record "Before the ECO, on the sign-off's parasitics" $before
set clock_before [eco_clock_slews $clock_slew_limit]
eco_clock_table $record "Before the ECO, on the sign-off's parasitics" $clock_before $clock_slew_limit
set thin_before [eco_thin_holds $hold_margin]
eco_hold_table $record "Before the ECO, on the sign-off's parasitics" $thin_before $hold_margin
set thin $thin_before

set setup_failing 0
set hold_failing 0
dict for {scene sides} $before {
  if {$scene ne "electrical"} {
    incr setup_failing [lindex [dict get $sides max] 1]
    incr hold_failing [lindex [dict get $sides min] 1]
  }
}
set electrical [expr {[eco_violations $before] - $setup_failing - $hold_failing}]
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" \
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $net
  }
}
puts $record "Signal nets without wires: [llength $unrouted]\n"

if {$setup_failing + $hold_failing + $electrical + [llength $unrouted] + [dict size $clock_before] \
  + [dict size $thin_before] == 0} {
  puts $record "Violations: before 0, after 0"
  puts $record "No violation: the ECO changed nothing, and its outputs are the routed layout's."
  close $record
  puts "ECO: no violation"
  exit
}

# The slacks after the ECO come from the flow's own extraction, which differs from the sign-off's,
# so the routed layout is extracted the same way for comparison. The repairs then work on the
# sign-off's parasitics again.
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_parasitics $name [dict create SS $spef TT $spef FF $spef]
}
if {[llength $unrouted]} {
  puts $record "Before the ECO, extracted by the flow: not extracted, since nets without wires are opens.\n"
} else {
  eco_extract routed
  eco_table $record "Before the ECO, extracted by the flow" [eco_slacks]
}
eco_parasitics signoff_again [dict create SS $::env(MBP_ECO_PARASITICS)/SS.spef \
  TT $::env(MBP_ECO_PARASITICS)/TT.spef FF $::env(MBP_ECO_PARASITICS)/FF.spef]

# Cells as the route left them, fill aside
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# A clock pin over the limit is the drive of its leaf: the driver of its net takes the smallest
# stronger cell of its own family and threshold voltage whose loads then all meet a target a few
# ps below the limit, since the rerouted net's parasitics come from the router. The wires stay as
# they are until the reroute, so the sign-off's parasitics still price the net. The clock arrival
# at the leaf moves by a few ps, which the setup and hold repairs below see.
set clock_slew_target [expr {$clock_slew_limit - 4.0}]
set clock_drivers [dict create]
dict for {name entry} $clock_before {
  set net [get_nets -of_objects [lindex $entry 0]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  dict set clock_drivers [get_full_name $driver] $driver
}
set clock_resized {}
set clock_ladders {
  {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
dict for {name driver} $clock_drivers {
  set inst [$driver instance]
  set from [get_name [$inst liberty_cell]]
  regexp {^([^_]+)(_.*)$} $from -> size flavor
  set stronger {}
  foreach ladder $clock_ladders {
    set at [lsearch -exact $ladder $size]
    if {$at >= 0} {
      foreach other [lrange $ladder [expr {$at + 1}] end] {
        set cell [get_lib_cells -quiet */$other$flavor]
        if {[llength $cell] && ![get_property [lindex $cell 0] dont_use]} {
          lappend stronger [lindex $cell 0]
        }
      }
    }
  }
  set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  set chosen $from
  set worst ""
  foreach cell $stronger {
    replace_cell $inst $cell
    set chosen [get_name $cell]
    set worst 0.0
    foreach load $loads {
      set vertex [lindex [$load vertices] 0]
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge [list [sta::find_scene TT] [sta::find_scene shift_TT]] max 0 2]
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst <= $clock_slew_target} {
      break
    }
  }
  if {$worst eq ""} {
    set worst "no stronger cell"
  }
  lappend clock_resized [list [get_full_name $inst] $from $chosen $worst]
}
# The stronger drivers move their leaves' clock arrivals, so the ends that miss are counted again.
if {[llength $clock_resized]} {
  set setup_failing 0
  set hold_failing 0
  set resized_slacks [eco_slacks]
  dict for {scene sides} $resized_slacks {
    if {$scene ne "electrical"} {
      incr setup_failing [lindex [dict get $sides max] 1]
      incr hold_failing [lindex [dict get $sides min] 1]
    }
  }
  set electrical [expr {[eco_violations $resized_slacks] - $setup_failing - $hold_failing}]
  eco_table $record "After the clock leaf drivers, on the sign-off's parasitics" $resized_slacks
  set thin [eco_thin_holds $hold_margin]
}

# Repairs at the cause: slew, capacitance and fanout first, then setup, then hold. Logic, pins and
# other cells' places stay as they are.
if {$electrical} {
  repair_design -slew_margin 0 -cap_margin 0
}
set keep {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_cell_moves \
  -skip_placing_again}
if {$setup_failing} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$keep
}
# Hold repair takes on the ends under the ECO's margin and aims them at the flow's margin past it.
# Ends that meet the ECO's margin are left as the route left them.
if {$hold_failing || [dict size $thin]} {
  repair_timing -hold -hold_margin $hold_margin -hold_beyond $::env(HOLD_SLACK_MARGIN) \
    -hold_missed_only -setup_margin 0 {*}$keep
}

# Ends that hold repair left get a buffer in front of their pins, of the size that the flow's hold
# repair uses most. The delay cells (HB*) are among the platform's barred cells.
set hold_cell BUFx2_ASAP7_75t_L
set left [dict create]
foreach scene {SS TT FF shift_SS shift_TT shift_FF} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    dict set left [get_full_name $pin] $pin
  }
}
set count 0
dict for {name pin} $left {
  insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  incr count
}

# New and resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - [llength $added])}]

# Legalize only the new and resized cells: the others are locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && $inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets of the new, resized and moved cells lose their wires, as do nets that had none.
set touched [dict create]
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $unrouted {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
set markers [drt::detailed_route_num_drvs]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  utl::error FLW 921 "The ECO left unrouted nets."
}

# Outputs, written before the extraction
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

puts $record "Cells added: [llength $added], of them buffers at ends that hold repair left: $count"
puts $record "Cells resized: [llength $resized]"
puts $record "Cells removed: $removed"
puts $record "Nets rerouted: [dict size $touched]"
puts $record "Router violations after the ECO's detailed route: $markers"
puts $record "Clock leaf drivers made stronger: [llength $clock_resized]"
foreach entry $clock_resized {
  lassign $entry inst from to worst
  puts $record "  $inst $from -> $to, worst load $worst ps at TT on the sign-off's parasitics"
}
puts $record ""
if {$markers} {
  close $record
  utl::error FLW 922 "The ECO's detailed route left $markers violations."
}

eco_extract 6_final
set after [eco_slacks]
eco_table $record "After the ECO, extracted by the flow" $after
set clock_after [eco_clock_slews $clock_slew_limit]
eco_clock_table $record "After the ECO, extracted by the flow" $clock_after $clock_slew_limit
eco_hold_table $record "After the ECO, extracted by the flow" [eco_thin_holds $hold_margin] $hold_margin
puts $record "Violations: before [expr {[eco_violations $before] + [llength $unrouted] + [dict size $clock_before]}], after [expr {[eco_violations $after] + [dict size $clock_after]}]\n"

puts $record "Added"
foreach inst $added {
  puts $record "  [$inst getName] [[$inst getMaster] getName]"
}
puts $record "Resized"
foreach inst $resized {
  puts $record "  [$inst getName] [dict get $masters [$inst getName]] -> [[$inst getMaster] getName]"
}
close $record
