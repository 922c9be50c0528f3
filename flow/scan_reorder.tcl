# Scan chains ordered leaf by leaf once the tree stands
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set skew_cost [expr {$::env(MBP_SCAN_SKEW_COST) * $dbu}]

# Macro columns: x range and the y range that they block, stacked macros merged
set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set key [list [$box xMin] [$box xMax]]
    if {[dict exists $columns $key]} {
      lassign [dict get $columns $key] low high
      dict set columns $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
    } else {
      dict set columns $key [list [$box yMin] [$box yMax]]
    }
  }
}
set ::scan_reorder_columns {}
dict for {key span} $columns {
  lappend ::scan_reorder_columns [concat $key $span]
}

# Wire between two points, around the columns that stand between them
proc scan_reorder_distance {x1 y1 x2 y2} {
  set west [expr {min($x1, $x2)}]
  set east [expr {max($x1, $x2)}]
  set low ""
  set high ""
  foreach column $::scan_reorder_columns {
    lassign $column xmin xmax ymin ymax
    if {$xmin >= $west && $xmax <= $east} {
      if {$low eq "" || $ymin < $low} {
        set low $ymin
      }
      if {$high eq "" || $ymax > $high} {
        set high $ymax
      }
    }
  }
  if {$low eq ""} {
    return [expr {$east - $west + abs($y1 - $y2)}]
  }
  expr {$east - $west + min(abs($y1 - $low) + abs($y2 - $low), abs($y1 - $high) + abs($y2 - $high))}
}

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

# Clock port behind a leaf, through the tree's buffers, inverters and clock gates
proc scan_reorder_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 934 "No clock port found behind the leaf [$net getName]."
}

# Scan wire, leaf changes and changes to a later leaf of a part, from its first flop on
proc scan_reorder_measure {part} {
  set wire 0
  set changes 0
  set later 0
  set previous ""
  foreach inst $part {
    lassign $::scan_reorder_flop($inst) x y leaf
    if {$previous ne ""} {
      incr wire [expr {abs($x - $px) + abs($y - $py)}]
      if {$leaf ne $previous} {
        incr changes
        if {$::scan_reorder_latency($leaf) > $::scan_reorder_latency($previous)} {
          incr later
        }
      }
    }
    lassign [list $x $y $leaf] px py previous
  }
  list $wire $changes $later
}

# Path from a start point through a group's flops to a stop point: nearest flop next, then
# segments reversed while that shortens the wire. The start and stop points come as a name (empty
# for a bare point) and a location, and the path keeps them at its ends.
proc scan_reorder_path {start middle stop} {
  set points [list [lrange $start 1 2]]
  foreach inst $middle {
    lappend points [lrange $::scan_reorder_flop($inst) 0 1]
  }
  lappend points [lrange $stop 1 2]
  set count [llength $points]
  for {set from 0} {$from < $count} {incr from} {
    lassign [lindex $points $from] x1 y1
    for {set to [expr {$from + 1}]} {$to < $count} {incr to} {
      lassign [lindex $points $to] x2 y2
      set distance($from,$to) [scan_reorder_distance $x1 $y1 $x2 $y2]
      set distance($to,$from) $distance($from,$to)
    }
  }
  set rest {}
  for {set index 1} {$index < $count - 1} {incr index} {
    lappend rest $index
  }
  set sequence {0}
  set current 0
  while {[llength $rest]} {
    set best [lindex $rest 0]
    foreach candidate $rest {
      if {$distance($current,$candidate) < $distance($current,$best)} {
        set best $candidate
      }
    }
    lappend sequence $best
    set rest [lsearch -all -inline -not -exact $rest $best]
    set current $best
  }
  lappend sequence [expr {$count - 1}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    for {set low 1} {$low < $count - 2} {incr low} {
      set before [lindex $sequence $low-1]
      set head [lindex $sequence $low]
      for {set high [expr {$low + 1}]} {$high < $count - 1} {incr high} {
        set tail [lindex $sequence $high]
        set after [lindex $sequence $high+1]
        if {$distance($before,$tail) + $distance($head,$after)
            < $distance($before,$head) + $distance($tail,$after)} {
          set sequence [lreplace $sequence $low $high {*}[lreverse [lrange $sequence $low $high]]]
          set head $tail
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  set names [list [lindex $start 0] {*}$middle [lindex $stop 0]]
  set path {}
  foreach index $sequence {
    if {[lindex $names $index] ne ""} {
      lappend path [lindex $names $index]
    }
  }
  return $path
}

# Chain order through a part's flops from its first to its last: each leaf's flops together, the
# leaves in the order that costs least wire, where a step to a leaf clocked later than the one
# before also costs skew_cost per ps. In shift, such a step needs hold buffers, while a step to an
# earlier leaf needs none.
proc scan_reorder_order {first middle last skew_cost} {
  set first_leaf [lindex $::scan_reorder_flop($first) 2]
  set last_leaf [lindex $::scan_reorder_flop($last) 2]

  # Leaf groups: the first flop's group leads and the last flop's group closes the part
  set groups [dict create]
  foreach inst $middle {
    dict lappend groups [lindex $::scan_reorder_flop($inst) 2] $inst
  }
  set head [list $first]
  if {[dict exists $groups $first_leaf]} {
    set head [concat $head [dict get $groups $first_leaf]]
    dict unset groups $first_leaf
  }
  set tail [list $last]
  if {$last_leaf ne $first_leaf && [dict exists $groups $last_leaf]} {
    set tail [concat [dict get $groups $last_leaf] $tail]
    dict unset groups $last_leaf
  }
  set units [list $head]
  dict for {leaf members} $groups {
    lappend units $members
  }
  lappend units $tail

  # Centre and clock of each group, and the cost of every step between two groups
  set count [llength $units]
  for {set index 0} {$index < $count} {incr index} {
    set sum_x 0
    set sum_y 0
    foreach inst [lindex $units $index] {
      lassign $::scan_reorder_flop($inst) x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength [lindex $units $index]]
    set center($index) [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
    set clock($index) $::scan_reorder_latency([lindex $::scan_reorder_flop([lindex $units $index 0]) 2])
  }
  for {set from 0} {$from < $count} {incr from} {
    lassign $center($from) x1 y1
    for {set to 0} {$to < $count} {incr to} {
      lassign $center($to) x2 y2
      set cost($from,$to) [expr {[scan_reorder_distance $x1 $y1 $x2 $y2]
        + $skew_cost * max(0.0, $clock($to) - $clock($from))}]
    }
  }

  # Nearest group first, then segments reversed while that saves cost
  set rest {}
  for {set index 1} {$index < $count - 1} {incr index} {
    lappend rest $index
  }
  set sequence {0}
  set current 0
  while {[llength $rest]} {
    set best ""
    foreach candidate $rest {
      if {$best eq "" || $cost($current,$candidate) < $cost($current,$best)} {
        set best $candidate
      }
    }
    lappend sequence $best
    set rest [lsearch -all -inline -not -exact $rest $best]
    set current $best
  }
  lappend sequence [expr {$count - 1}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set low 1} {$low < $count - 2} {incr low} {
      for {set high [expr {$low + 1}]} {$high < $count - 1} {incr high} {
        set before 0
        set after 0
        for {set index [expr {$low - 1}]} {$index <= $high} {incr index} {
          set before [expr {$before + $cost([lindex $sequence $index],[lindex $sequence $index+1])}]
        }
        set reversed [concat [lindex $sequence $low-1] [lreverse [lrange $sequence $low $high]] \
          [lindex $sequence $high+1]]
        for {set index 0} {$index < [llength $reversed] - 1} {incr index} {
          set after [expr {$after + $cost([lindex $reversed $index],[lindex $reversed $index+1])}]
        }
        if {$after < $before - 1} {
          set sequence [lreplace $sequence $low $high {*}[lrange $reversed 1 end-1]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }

  # Within a group: the path from the flop before to the next group's centre
  set order {}
  set start [concat [list $first] $::scan_reorder_flop($first)]
  foreach index $sequence next [lrange $sequence 1 end] {
    set members [lindex $units $index]
    if {$index == 0} {
      set members [lrange $members 1 end]
    }
    if {$index == $count - 1} {
      set stop [concat [list $last] $::scan_reorder_flop($last)]
      set members [lrange $members 0 end-1]
    } else {
      set stop [concat [list ""] $center($next)]
    }
    set path [scan_reorder_path $start $members $stop]
    lappend order {*}[lrange $path [expr {$index == 0 ? 0 : 1}] end]
    set start [concat [list [lindex $order end]] $::scan_reorder_flop([lindex $order end])]
  }
  return $order
}

# Chains as they stand, with each flop's place, leaf and predecessor
set chains $::env(MBP_SCAN_CHAINS)
array unset ::scan_reorder_flop
array unset ::scan_reorder_latency
set predecessor [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set parts($chain) [scan_reorder_trace $block $chain]
  foreach part $parts($chain) {
    set previous ""
    foreach inst $part {
      set box [$inst getBBox]
      set leaf [[$inst findITerm CLK] getNet]
      set ::scan_reorder_flop($inst) [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $leaf]
      dict set predecessor $inst $previous
      set previous $inst
    }
  }
}

# A leaf's clock at the fast corner, where hold is at stake, as the mean over its scan flops
set arrivals [dict create]
foreach inst [array names ::scan_reorder_flop] {
  set leaf [lindex $::scan_reorder_flop($inst) 2]
  set arrival [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
  dict lappend arrivals $leaf $arrival
}
dict for {leaf values} $arrivals {
  set ::scan_reorder_latency($leaf) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc scan_reorder_west {a b} {
  expr {[lindex $::scan_reorder_flop($a) 0] - [lindex $::scan_reorder_flop($b) 0]}
}

# A chain's last part (after its lockup latch, if any) joins a pool with the last parts of the
# other chains on the same clock. Parts before a lockup latch keep their flops.
set pools [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set part [lindex $parts($chain) end]
  if {[llength $part] < 2} {
    continue
  }
  set port [scan_reorder_port [lindex $::scan_reorder_flop([lindex $part 0]) 2]]
  dict lappend pools $port $chain
}

# Within a pool every part keeps its length, its first and its last flop. The other flops are
# dealt out leaf by leaf, the leaves from west to east by their centre, to the parts in chain
# order, because the stitch cut the chains from west to east. A part takes a leaf's westmost flops
# when it has room for only some of them.
dict for {port members} $pools {
  set leaves [dict create]
  set ends {}
  foreach chain $members {
    set part [lindex $parts($chain) end]
    lappend ends [lindex $part 0] [lindex $part end]
  }
  foreach chain $members {
    foreach inst [lrange [lindex $parts($chain) end] 1 end-1] {
      dict lappend leaves [lindex $::scan_reorder_flop($inst) 2] $inst
    }
  }
  set ranked {}
  dict for {leaf flops} $leaves {
    set sum 0
    foreach inst $flops {
      incr sum [lindex $::scan_reorder_flop($inst) 0]
    }
    lappend ranked [list [expr {$sum / [llength $flops]}] [lsort -command scan_reorder_west $flops]]
  }
  set queue {}
  foreach entry [lsort -integer -index 0 $ranked] {
    lappend queue {*}[lindex $entry 1]
  }
  set start 0
  foreach chain $members {
    set part [lindex $parts($chain) end]
    set room [expr {[llength $part] - 2}]
    set given($chain) [lrange $queue $start [expr {$start + $room - 1}]]
    incr start $room
  }
}

set totals [dict create wire_before 0 wire_after 0 changes_before 0 changes_after 0 later_before 0 \
  later_after 0 moved 0 changed_chain 0]
set emptied {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set new_parts {}
  set last_index [expr {[llength $parts($chain)] - 1}]
  for {set index 0} {$index <= $last_index} {incr index} {
    set part [lindex $parts($chain) $index]
    lassign [scan_reorder_measure $part] wire changes later
    dict incr totals wire_before $wire
    dict incr totals changes_before $changes
    dict incr totals later_before $later
    if {[llength $part] < 2} {
      lappend new_parts $part
      continue
    }
    if {$index == $last_index && [info exists given($chain)]} {
      set middle $given($chain)
      foreach inst $middle {
        if {$inst ni $part} {
          dict incr totals changed_chain
        }
      }
    } else {
      set middle [lrange $part 1 end-1]
    }
    set order [scan_reorder_order [lindex $part 0] $middle [lindex $part end] $skew_cost]

    # New links: each flop's scan input moves to its new predecessor's output
    set previous [lindex $order 0]
    foreach inst [lrange $order 1 end] {
      if {[dict get $predecessor $inst] ne $previous} {
        set input [$inst findITerm SI]
        lappend emptied [$input getNet]
        $input disconnect
        $input connect [[$previous findITerm QN] getNet]
        dict incr totals moved
      }
      set previous $inst
    }
    lassign [scan_reorder_measure $order] wire changes later
    dict incr totals wire_after $wire
    dict incr totals changes_after $changes
    dict incr totals later_after $later
    lappend new_parts $order
  }
  set planned($chain) $new_parts
}

# Every chain as traced anew: the planned order, its parts of the same length as before, and
# each part with the ends that it had, so that no synchronizer first stage comes to the end of a
# part. Parts before a lockup latch keep their flops, and the pools lose no flop.
set flops_before {}
set flops_after {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set traced [scan_reorder_trace $block $chain]
  if {[llength $traced] != [llength $parts($chain)]} {
    utl::error FLW 932 "Scan chain $chain has [llength $traced] parts after the reorder, not [llength $parts($chain)]."
  }
  set last_index [expr {[llength $traced] - 1}]
  set index 0
  foreach part $parts($chain) order $planned($chain) after $traced {
    if {$after ne $order || [llength $part] != [llength $after] || [lindex $part 0] ne [lindex $after 0]
        || [lindex $part end] ne [lindex $after end]
        || ($index < $last_index && [lsort $part] ne [lsort $after])} {
      utl::error FLW 933 "Scan chain $chain does not trace as reordered, or changed the length, the ends or the flops of a part."
    }
    lappend flops_before {*}$part
    lappend flops_after {*}$after
    incr index
  }
  set flops 0
  foreach part $traced {
    incr flops [llength $part]
  }
  puts [format "Scan chain %2d: %4d flops in %d part(s)" $chain $flops [llength $traced]]
}
if {[lsort $flops_before] ne [lsort -unique $flops_after]} {
  utl::error FLW 935 "The chains do not carry the same scan flops after the reorder, each once."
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

puts [format "Scan reorder: %d scan inputs moved, %d flops to another chain, %d buffers removed; scan wire %.1f um (was %.1f), hops between clock leaves %d (was %d), %d of them to a later leaf (was %d)" \
  [dict get $totals moved] [dict get $totals changed_chain] $removed \
  [expr {[dict get $totals wire_after] / double($dbu)}] [expr {[dict get $totals wire_before] / double($dbu)}] \
  [dict get $totals changes_after] [dict get $totals changes_before] [dict get $totals later_after] \
  [dict get $totals later_before]]
