# Scan chains reordered by clock leaf once the tree stands
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set window $::env(MBP_SCAN_REORDER_WINDOW)
set leaf_cost [expr {round($::env(MBP_SCAN_LEAF_COST) * $dbu)}]

# Macro columns' x ranges, as the stitch counted its gaps
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -unique -integer -index 1 $columns]

# Chain input that a net reaches through buffers and inverters, or "end" at the chain's scan output
proc scan_reorder_next {net output} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
          return $iterm
        }
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq $output} {
          return end
        }
      }
    }
    set frontier $following
  }
  return ""
}

# Each chain as parts between lockup latches, a part as its flops in chain order
proc scan_reorder_trace {block chain} {
  set output "scan_out\[$chain\]"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set parts {}
  set part {}
  while 1 {
    set iterm [scan_reorder_next $net $output]
    if {$iterm eq ""} {
      utl::error FLW 930 "Scan chain $chain breaks after [llength $parts] part(s) and [llength $part] flop(s)."
    }
    if {$iterm eq "end"} {
      break
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D"} {
      lappend parts $part
      set part {}
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[llength $part] > 20000} {
      utl::error FLW 931 "Scan chain $chain does not end."
    }
    lappend part $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend parts $part
  return $parts
}

proc scan_reorder_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan wire and leaf changes of a part, from its first flop on
proc scan_reorder_measure {part} {
  set wire 0
  set changes 0
  set previous ""
  foreach inst $part {
    lassign [scan_reorder_center $inst] x y
    set leaf [[$inst findITerm CLK] getNet]
    if {$previous ne ""} {
      incr wire [expr {abs($x - $px) + abs($y - $py)}]
      if {$leaf ne $previous} {
        incr changes
      }
    }
    lassign [list $x $y $leaf] px py previous
  }
  list $wire $changes
}

set chains $::env(MBP_SCAN_CHAINS)
set totals [dict create wire_before 0 wire_after 0 changes_before 0 changes_after 0 moved 0]
set emptied {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set parts [scan_reorder_trace $block $chain]
  set new_parts {}
  foreach part $parts {
    lassign [scan_reorder_measure $part] wire changes
    dict incr totals wire_before $wire
    dict incr totals changes_before $changes

    # Runs of flops in one gap between columns
    set runs {}
    set run {}
    set run_gap ""
    foreach inst $part {
      lassign [scan_reorder_center $inst] x y
      set gap 0
      foreach column $columns {
        if {[lindex $column 1] <= $x} {
          incr gap
        }
      }
      if {$gap ne $run_gap && [llength $run]} {
        lappend runs $run
        set run {}
      }
      lappend run [list $inst $x $y [[$inst findITerm CLK] getNet]]
      set run_gap $gap
    }
    if {[llength $run]} {
      lappend runs $run
    }

    # Within a run, the next flop is the cheapest of the next candidates in stitch order, and a hop
    # to another leaf costs as much as a longer wire, because the skew between leaves in shift
    # costs hold buffers.
    set order {}
    foreach run $runs {
      if {[llength $run] < 4} {
        foreach flop $run {
          lappend order [lindex $flop 0]
        }
        continue
      }
      set current [lindex $run 0]
      set rest [lrange $run 1 end-1]
      lappend order [lindex $current 0]
      while {[llength $rest]} {
        lassign $current inst x0 y0 leaf0
        set best 0
        set best_cost ""
        set last [expr {min($window, [llength $rest]) - 1}]
        for {set index 0} {$index <= $last} {incr index} {
          lassign [lindex $rest $index] inst x y leaf
          set cost [expr {abs($x - $x0) + abs($y - $y0)}]
          if {$leaf ne $leaf0} {
            incr cost $leaf_cost
          }
          if {$best_cost eq "" || $cost < $best_cost} {
            set best $index
            set best_cost $cost
          }
        }
        set current [lindex $rest $best]
        set rest [lreplace $rest $best $best]
        lappend order [lindex $current 0]
      }
      lappend order [lindex [lindex $run end] 0]
    }

    # New links: each flop's scan input moves to its new predecessor's output
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
      set source [[$previous findITerm QN] getNet]
      set input [$inst findITerm SI]
      if {[lindex $part [expr {[lsearch -exact $part $inst] - 1}]] ne $previous} {
        lappend emptied [$input getNet]
        $input disconnect
        $input connect $source
        dict incr totals moved
      }
      set previous $inst
    }
    lassign [scan_reorder_measure $order] wire changes
    dict incr totals wire_after $wire
    dict incr totals changes_after $changes
    lappend new_parts $order
  }

  # The chain as traced anew: the new order, the same members, and every part ending where it did,
  # so that no synchronizer first stage comes to the end of a part
  set traced [scan_reorder_trace $block $chain]
  if {[llength $traced] != [llength $parts]} {
    utl::error FLW 932 "Scan chain $chain has [llength $traced] parts after the reorder, not [llength $parts]."
  }
  foreach part $parts order $new_parts after $traced {
    if {$after ne $order || [lsort $part] ne [lsort $after] || [lindex $part 0] ne [lindex $after 0]
        || [lindex $part end] ne [lindex $after end]} {
      utl::error FLW 933 "Scan chain $chain does not trace as reordered, or changed its members or the ends of a part."
    }
  }
  set flops 0
  foreach part $traced {
    incr flops [llength $part]
  }
  puts [format "Scan chain %2d: %4d flops in %d part(s)" $chain $flops [llength $traced]]
}

# Buffers and inverters left with no load once their scan input moved away
set removed 0
while {[llength $emptied]} {
  set next {}
  foreach net [lsort -unique $emptied] {
    if {[llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    lappend next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set emptied $next
}

puts [format "Scan reorder: %d scan inputs moved, %d buffers removed; scan wire %.1f um (was %.1f), hops between clock leaves %d (was %d)" \
  [dict get $totals moved] $removed [expr {[dict get $totals wire_after] / double($dbu)}] \
  [expr {[dict get $totals wire_before] / double($dbu)}] [dict get $totals changes_after] \
  [dict get $totals changes_before]]
