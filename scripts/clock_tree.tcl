# Insertion delay and skew of core_clk at every corner: CLOCK_DEF in, CLOCK_SPEF_<corner> and CLOCK_BREAK optional
set started [clock milliseconds]
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {SS TT FF}
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
set insertion_limit 380.0
set skew_limit 60.0
set_thread_count 2

set def_file $root/build/pnr/final.def
if {[info exists ::env(CLOCK_DEF)] && $::env(CLOCK_DEF) ne ""} {
  set def_file $::env(CLOCK_DEF)
}
if {![file readable $def_file]} {
  puts "FAIL no layout at $def_file"
  exit 1
}

set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Warnings that every library repeats
suppress_message STA 1212
suppress_message STA 1140

# Layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Libraries
# We read all three corners into one session, so that the layout is read and its parasitics are
# estimated once and a single search times every corner. The standard cells come first because the
# first library sets the time unit (ps), and the macros' libraries are in ns. The macros have one
# library for all corners, which is read once for each.
proc library {group vt corner} {
  global platform
  set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  if {[llength $files] != 1} {
    error "expected one $group $vt $corner library, found [llength $files]"
  }
  return [lindex $files 0]
}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [library $group $vt $corner]
    }
  }
  read_liberty -corner $corner [library INVBUF RVT $corner]
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# Layout
# The database names every cell of the later corners as a cell without a LEF view, one a line,
# because it matches them against the first corner's only. That list is dropped from the log.
sta::redirect_string_begin
set read_failed [catch {read_def $def_file} message]
foreach line [split [sta::redirect_string_end] "\n"] {
  if {$line ne "" && ![regexp {^\s+\S+$} $line]} {
    puts $line
  }
}
if {$read_failed} {
  error $message
}
set block [ord::get_db_block]

# Constraints
read_sdc $root/constraints/func.sdc
set clock [get_clocks -quiet core_clk]
set port [$block findBTerm core_clk]
if {[llength $clock] != 1 || $port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL no core_clk clock on a connected core_clk port"
  exit 1
}
unset_clock_latency -source $clock
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_BREAK)] && $::env(CLOCK_BREAK) ne ""} {
  source $::env(CLOCK_BREAK)
}

# Clock tree from the port
# Buffers, inverters and clock gates pass the clock on. The sinks are the clock pins of registers,
# latches and macros; the clock gates' own clock pins are listed apart.
proc driven_nets {inst} {
  set nets {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets $net
    }
  }
  return $nets
}
set queue [list [get_nets [[$port getNet] getName]]]
set tree_nets {}
set tree_cells 0
set sinks {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree_nets $net
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [$pin instance]
    set cell [get_property $inst liberty_cell]
    if {$cell eq "NULL" || $cell eq ""} {
      fail "[get_full_name $inst] ([get_property $inst ref_name]) on the clock tree has no library cell"
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      incr tree_cells
      lappend queue {*}[driven_nets $inst]
    } elseif {[get_property $inst is_clock_gate]} {
      dict set sinks $pin gate
      lappend queue {*}[driven_nets $inst]
    } elseif {[get_property [$pin liberty_port] is_register_clock]} {
      dict set sinks $pin [expr {[get_property $inst is_memory] ? "sram" : "register"}]
    } else {
      puts "NOTE core_clk reaches [get_full_name $pin], which is no clock pin, and is not followed further"
    }
  }
}
set counts {register 0 gate 0 sram 0}
dict for {pin kind} $sinks {
  dict incr counts $kind
}
puts [format "core_clk tree: %d nets, %d buffers and inverters, %d register, %d clock gate and %d SRAM sinks" \
  [llength $tree_nets] $tree_cells [dict get $counts register] [dict get $counts gate] [dict get $counts sram]]
if {![dict size $sinks]} {
  fail "no sink found on core_clk"
}

# Clock pins of every register, gate and macro, whichever clock drives them. A spare clock gate
# keeps its clock pin tied low until an ECO wires it, so it is left out.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match spare_*_icg_* [get_full_name $pin]]} {
    lappend clock_pins $pin
  }
}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_clock_gate] && ![string match spare_* [get_full_name $inst]]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property [$pin liberty_port] is_clock]} {
        lappend clock_pins $pin
      }
    }
  }
}

# Parasitics
# The clocks are propagated before the estimate, because it leaves the nets of an ideal clock
# without wires.
set given {}
foreach corner $corners {
  if {[info exists ::env(CLOCK_SPEF_$corner)] && $::env(CLOCK_SPEF_$corner) ne ""} {
    dict set given $corner $::env(CLOCK_SPEF_$corner)
  }
}
set routed 1
foreach net $tree_nets {
  if {[[$block findNet [get_full_name $net]] getWire] eq "NULL"} {
    set routed 0
    break
  }
}
set rules $platform/rcx_patterns.rules
if {[dict size $given] == [llength $corners]} {
  dict for {corner spef} $given {
    read_spef -corner $corner $spef
  }
  puts "parasitics: SPEF of each corner"
} elseif {[dict size $given]} {
  puts "FAIL SPEF given for [dict keys $given] only, not for each of $corners"
  exit 1
} elseif {$routed && [file readable $rules]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  close [file tempfile spef /tmp/clock_tree.spef]
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  file delete $spef
  puts "parasitics: extracted from the routed clock nets with [file tail $rules]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics: estimated from placement with the platform's wire RC"
}

# Arrivals
# Each sink's arrivals of the rising clock edge, as a rise at the sink, are kept as {corner {early late}} in ps.
proc rise_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} index {0 1} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {![dict exists $found $corner]} {
        dict set found $corner {{} {}}
      }
      set times [dict get $found $corner]
      set known [lindex $times $index]
      if {$known eq "" || [tcl::mathfunc::$side $time $known] != $known} {
        dict set found $corner [lreplace $times $index $index $time]
      }
    }
    $paths finish
  }
  return $found
}
proc clocks_at {pin} {
  set vertex [lindex [$pin vertices] 0]
  set names {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      if {[regexp {^\S+ \S+ \S+ (\S+) [\^v] \(clock prop\)} [[$paths next] tag] -> name] && $name ni $names} {
        lappend names $name
      }
    }
    $paths finish
  }
  return $names
}
# A pin's arrival property searches only up to the pin's level, so it is asked at the deepest sink.
# The first call levels the graph.
if {[dict size $sinks]} {
  get_property [lindex [dict keys $sinks] 0] arrival_max_rise
  set deepest ""
  set depth -1
  dict for {pin kind} $sinks {
    set level [[lindex [$pin vertices] 0] level]
    if {$level > $depth} {
      set depth $level
      set deepest $pin
    }
  }
  get_property $deepest arrival_max_rise
}

set port_arrival [rise_arrivals [sta::find_pin core_clk]]
set arrivals {}
set missing {}
dict for {pin kind} $sinks {
  set found [rise_arrivals $pin]
  foreach corner $corners {
    if {![dict exists $found $corner] || [lindex [dict get $found $corner] 1] eq ""} {
      lappend missing "[get_full_name $pin] at $corner"
    }
  }
  dict set arrivals $pin $found
}
if {[llength $missing]} {
  fail "[llength $missing] sink arrivals are missing, among them [join [lrange $missing 0 4] {, }]"
}

set unclocked {}
set stray {}
foreach pin $clock_pins {
  if {[dict exists $sinks $pin]} {
    continue
  }
  set names [clocks_at $pin]
  if {![llength $names]} {
    lappend unclocked [get_full_name $pin]
  } elseif {"core_clk" in $names} {
    lappend stray [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins receive no clock, among them [join [lrange $unclocked 0 4] {, }]"
}
if {[llength $stray]} {
  fail "core_clk reaches [llength $stray] clock pins through cells other than buffers, inverters and clock gates, among them [join [lrange $stray 0 4] {, }]"
}

# Figures by corner
set rows {}
puts ""
puts [format "%-6s %6s %5s %10s %9s %7s %11s %10s" corner sinks SRAMs insertion earliest skew "OCV spread" "OCV skew"]
foreach corner $corners {
  if {![dict exists $port_arrival $corner]} {
    fail "the core_clk port has no arrival at $corner"
    continue
  }
  set origin [lindex [dict get $port_arrival $corner] 1]
  set latest ""
  set earliest ""
  set earliest_early ""
  set spread 0.0
  set count 0
  set srams 0
  set by_kind {}
  dict for {pin kind} $sinks {
    set found [dict get $arrivals $pin]
    if {![dict exists $found $corner] || [lindex [dict get $found $corner] 1] eq ""} {
      continue
    }
    lassign [dict get $found $corner] early late
    if {$early eq ""} {
      set early $late
    }
    set late [expr {$late - $origin}]
    set early [expr {$early - $origin}]
    # A clock gate is a node of the tree, not an end of it: its registers are counted instead.
    if {$kind eq "gate"} {
      dict lappend by_kind $kind $late
      continue
    }
    incr count
    if {$kind eq "sram"} {
      incr srams
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late $pin]
    }
    if {$earliest eq "" || $late < [lindex $earliest 0]} {
      set earliest [list $late $pin]
    }
    if {$earliest_early eq "" || $early < $earliest_early} {
      set earliest_early $early
    }
    set spread [expr {max($spread, $late - $early)}]
    dict lappend by_kind $kind $late
  }
  if {!$count} {
    fail "no propagated core_clk arrival at $corner"
    continue
  }
  lassign $latest insertion latest_pin
  lassign $earliest first first_pin
  set skew [expr {$insertion - $first}]
  puts [format "%-6s %6d %5d %10.1f %9.1f %7.1f %11.1f %10.1f" $corner $count $srams $insertion \
    $first $skew $spread [expr {$insertion - $earliest_early}]]
  dict set rows $corner [list $latest_pin $insertion $first_pin $first $by_kind]
  if {$insertion > $insertion_limit} {
    fail [format "%s insertion delay %.1f ps at %s is over %.0f ps" $corner $insertion [get_full_name $latest_pin] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps, from %s to %s, is over %.0f ps" $corner $skew [get_full_name $first_pin] \
      [get_full_name $latest_pin] $skew_limit]
  }
}
puts "All in ps from the core_clk port, as late arrivals of the rising edge at each sink, with the constraints'"
puts "derates. The OCV spread is the largest late less early arrival at one sink, and the OCV skew the latest late"
puts "less the earliest early arrival."

puts ""
dict for {corner row} $rows {
  lassign $row latest_pin insertion first_pin first
  puts [format "%-3s latest   %7.1f %s" $corner $insertion [get_full_name $latest_pin]]
  puts [format "%-3s earliest %7.1f %s" $corner $first [get_full_name $first_pin]]
}

# Cross-check of the path reading against the search's own worst arrival
set worst ""
dict for {corner row} $rows {
  if {$worst eq "" || [lindex $row 1] > [lindex $worst 1]} {
    set worst $row
  }
}
if {$worst ne ""} {
  set pin [lindex $worst 0]
  set own [tcl::mathfunc::max {*}[lmap {corner times} [dict get $arrivals $pin] { lindex $times 1 }]]
  set reported [get_property $pin arrival_max_rise]
  if {abs($own - $reported) > 0.01} {
    fail [format "%s arrives at %.2f ps by its paths but at %.2f ps by the search" [get_full_name $pin] $own $reported]
  }
}

# Sinks by kind
puts ""
puts [format "%-6s %-12s %6s %9s %7s %7s" corner kind count earliest mean latest]
set register_mean {}
dict for {corner row} $rows {
  set by_kind [lindex $row 4]
  foreach {kind label} {register registers gate "clock gates" sram SRAMs} {
    if {![dict exists $by_kind $kind]} {
      continue
    }
    set times [dict get $by_kind $kind]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$kind eq "register"} {
      dict set register_mean $corner $mean
    }
    puts [format "%-6s %-12s %6d %9.1f %7.1f %7.1f" $corner $label [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
}

# SRAM clock pins against the registers' mean
puts ""
set header [format "%-50s" "SRAM clock pin"]
foreach corner [dict keys $rows] {
  append header [format " %17s" "$corner (to regs)"]
}
puts $header
set names {}
dict for {pin kind} $sinks {
  if {$kind eq "sram"} {
    dict set names [get_full_name $pin] $pin
  }
}
foreach name [lsort -dictionary [dict keys $names]] {
  set found [dict get $arrivals [dict get $names $name]]
  set line [format "%-50s" $name]
  foreach corner [dict keys $rows] {
    if {[dict exists $found $corner] && [dict exists $register_mean $corner]} {
      set late [expr {[lindex [dict get $found $corner] 1] - [lindex [dict get $port_arrival $corner] 1]}]
      append line [format " %8.1f (%+6.1f)" $late [expr {$late - [dict get $register_mean $corner]}]]
    } else {
      append line [format " %17s" -]
    }
  }
  puts $line
}

puts ""
puts [format "run time %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
if {$failures} {
  puts "clock tree check: $failures failures"
  exit 1
}
puts "clock tree check: pass"
