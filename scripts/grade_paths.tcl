# Worst setup paths of one functional grade at SS: GRADE_DEF and GRADE_SPEF in, MBP_CORE_PERIOD
# picks the grade, GRADE_COUNT paths (default 20) with their levels, wire, fan-out and clock arrivals
set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x64 fakeram_256x128 fakeram7_256x32}
set count 20
if {[info exists ::env(GRADE_COUNT)]} {
  set count $::env(GRADE_COUNT)
}
set_thread_count 2
suppress_message STA 1212
suppress_message STA 1140

# Layout views and SS libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Routed layout and its parasitics
sta::redirect_string_begin
read_def $::env(GRADE_DEF)
sta::redirect_string_end
read_spef $::env(GRADE_SPEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

# Location of a pin in um, from its cell or port
proc pin_place {pin} {
  global block dbu
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# One line a path, worst first. The path's pins come end first, clock network included: the data
# path starts after the last clock pin, and its first output is the launching register's own.
puts "slack_ps\tlevels\twire_um\tmax_fanout\tlaunch_ps\tcapture_ps\tstart\tend"
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count \
  -endpoint_path_count 1]
# Path ends are freed by the next search, so their pins are taken first.
set found {}
foreach end $ends {
  lappend found [list [expr {[$end slack] * 1e12}] [expr {[$end target_clk_delay] * 1e12}] \
    [lreverse [[$end path] pins]] [get_full_name [[$end vertex] pin]]]
}
set lines {}
foreach path $found {
  lassign $path slack capture pins end_name
  set first 0
  set launch 0.0
  for {set index 0} {$index < [llength $pins]} {incr index} {
    set pin [lindex $pins $index]
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "input" &&
        [get_property $pin is_clock]} {
      set first [expr {$index + 1}]
      set launch [get_property $pin arrival_max_rise]
    }
  }
  set data [lrange $pins $first end]
  set levels -1
  set wire 0.0
  set fanout 0
  set previous ""
  foreach pin $data {
    set direction [sta::pin_direction $pin]
    if {$previous ne "" && $direction eq "input"} {
      lassign [pin_place $previous] x0 y0
      lassign [pin_place $pin] x1 y1
      set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    if {$direction eq "output" || ($direction eq "input" && [$pin is_top_level_port])} {
      set previous $pin
      incr levels
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {$loads > $fanout} {
          set fanout $loads
        }
      }
    }
  }
  lappend lines [list $slack [format "%.1f\t%d\t%.1f\t%d\t%.1f\t%.1f\t%s\t%s" $slack \
    [expr {max($levels, 0)}] $wire $fanout $launch $capture [get_full_name [lindex $data 0]] \
    $end_name]]
}
foreach line [lrange [lsort -real -index 0 $lines] 0 [expr {$count - 1}]] {
  puts [lindex $line 1]
}
