# Scan chains, stitched by location once global placement has ended
set block [ord::get_db_block]

# Clock port behind a register: back through clock gates, buffers and inverters
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs {}
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    set next [[$driver getInst] findITerm CLK]
    if {$next eq "NULL"} {
      if {[llength $inputs] != 1} {
        break
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  utl::error FLW 920 "No clock port found behind [[$iterm getInst] getName]/[[$iterm getMTerm] getName]."
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The macro columns' x ranges, west to east. A flop's gap is the number of columns that end west
# of it: two flops in different gaps above the columns' feet can only be joined over a column.
set ::scan_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::scan_columns [list [$box xMin] [$box xMax]]
  }
}
set ::scan_columns [lsort -unique -integer -index 1 $::scan_columns]

proc scan_gap {x} {
  set gap 0
  foreach column $::scan_columns {
    if {[lindex $column 1] <= $x} {
      incr gap
    }
  }
  return $gap
}

# Snake through a set of flops: north along the west half, south along the east half. Within a
# half, the flops of one gap between columns come together, and the direction turns from gap to
# gap, so that the chain passes from one gap to the next at the columns' feet or tops, not to and
# fro over a column at every flop.
proc scan_snake {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  set north 1
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set gaps [dict create]
    foreach flop $part {
      dict lappend gaps [scan_gap [lindex $flop 1]] $flop
    }
    set keys [lsort -integer [dict keys $gaps]]
    if {!$north} {
      set keys [lreverse $keys]
    }
    set direction $north
    foreach key $keys {
      if {$direction} {
        set order [concat $order [lsort -integer -index 2 [dict get $gaps $key]]]
      } else {
        set order [concat $order [lsort -integer -decreasing -index 2 [dict get $gaps $key]]]
      }
      set direction [expr {!$direction}]
    }
    set north 0
  }
  return $order
}

# The same flops with the last one that is not a synchronizer's first stage moved to the end
proc scan_last_not_sync {order sync_first} {
  set last [expr {[llength $order] - 1}]
  for {set position $last} {$position > 0 && [lindex $order $position] in $sync_first} {
    incr position -1
  } {}
  if {$position == $last} {
    return $order
  }
  concat [lrange $order 0 [expr {$position - 1}]] [lrange $order [expr {$position + 1}] end] \
    [list [lindex $order $position]]
}

# Registers, their clocks and the synchronizers' first stages
set flops {}
set sync_first {}
set sync_flops {}
foreach inst [$block getInsts] {
  if {[string match $::env(MBP_SCAN_CELL)* [[$inst getMaster] getName]]} {
    lassign [scan_center $inst] x y
    set port [scan_clock_port [$inst findITerm CLK]]
    lappend flops [list $inst $x $y $port]
    if {[string match $::env(MBP_SYNC_PATTERN) [$inst getName]]} {
      lappend sync_flops $inst
    }
  }
}
foreach inst $sync_flops {
  set driver ""
  set net [[$inst findITerm D] getNet]
  if {$net ne "NULL"} {
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
  }
  if {$driver eq "" || $driver ni $sync_flops} {
    lappend sync_first $inst
  }
}
set count [llength $flops]
set chains $::env(MBP_SCAN_CHAINS)
if {$count < $chains} {
  utl::error FLW 921 "Only $count scan flops for $chains chains."
}
puts "Scan flops: $count, synchronizer first stages: [llength $sync_first]"

# Chains cut from west to east, equal to one flop
set by_x [lsort -integer -index 1 $flops]
set start 0
set groups {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  lappend groups [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length
}

# A chain whose fabric flops are all synchronizers' first stages would end its fabric part on one,
# which would then feed the lockup latch as well as its second stage. Such flops move to the next
# chain east that has another fabric flop, and as many of that chain's westmost core flops come
# back, so that the lengths stay.
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $groups $chain]
  set fabric [lsearch -all -inline -exact -index 3 $members ahb_hclk]
  set core [lsearch -all -inline -not -exact -index 3 $members ahb_hclk]
  if {[llength $fabric] == 0 || [llength $core] == 0} {
    continue
  }
  set plain 0
  foreach flop $fabric {
    if {[lindex $flop 0] ni $sync_first} {
      set plain 1
      break
    }
  }
  if {$plain} {
    continue
  }
  set taker ""
  for {set other [expr {$chain + 1}]} {$other < $chains && $taker eq ""} {incr other} {
    foreach flop [lindex $groups $other] {
      if {[lindex $flop 3] eq "ahb_hclk" && [lindex $flop 0] ni $sync_first} {
        set taker $other
        break
      }
    }
  }
  if {$taker eq ""} {
    utl::error FLW 924 "Chain $chain has only synchronizer first stages on ahb_hclk, and no chain east of it can take them."
  }
  set theirs [lindex $groups $taker]
  set given [lrange [lsort -integer -index 1 [lsearch -all -inline -not -exact -index 3 $theirs ahb_hclk]] \
    0 [expr {[llength $fabric] - 1}]]
  set kept {}
  foreach flop $theirs {
    if {$flop ni $given} {
      lappend kept $flop
    }
  }
  lset groups $taker [concat $kept $fabric]
  lset groups $chain [concat $core $given]
  puts "Chain $chain gives [llength $fabric] synchronizer first stage(s) to chain $taker"
}

set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $groups $chain]

  # Fabric clock flops lead, so that the chain changes clock once at most.
  set fabric [lmap flop [scan_snake [lsearch -all -inline -exact -index 3 $members ahb_hclk]] {
    lindex $flop 0
  }]
  set core [lmap flop [scan_snake [lsearch -all -inline -not -exact -index 3 $members ahb_hclk]] {
    lindex $flop 0
  }]

  # A synchronizer's first stage feeds its second stage and nothing else: no chain ends on one,
  # and none stands last among the fabric flops, where it would feed the lockup latch.
  set fabric [scan_last_not_sync $fabric $sync_first]
  set core [scan_last_not_sync $core $sync_first]
  foreach part [list $fabric $core] {
    if {[llength $part] > 0 && [lindex $part end] in $sync_first} {
      utl::error FLW 922 "Chain $chain can only end a part on a synchronizer's first stage."
    }
  }
  set order [concat $fabric $core]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  set previous_clock ""
  foreach inst $order {
    set clock [[$inst findITerm CLK] getNet]
    set port [lindex [lsearch -inline -index 0 $members $inst] 3]
    if {$previous_clock eq "ahb_hclk" && $port ne "ahb_hclk"} {
      # The lockup latch holds the fabric flop's bit through the high phase of its clock.
      set lockup [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MBP_LOCKUP_CELL)] \
        "scan_lockup_$chain"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect $previous_clock_net
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
      [$lockup findITerm Q] connect $previous
      lassign [scan_center $inst] x y
      $lockup setLocation $x $y
      $lockup setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_qn"]
      [$inst findITerm QN] connect $previous
    }
    set previous_clock $port
    set previous_clock_net $clock
  }

  # The chain's last QN takes the scan output from its tie.
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tied [$output getNet]
  $output connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        utl::error FLW 923 "scan_out\[$chain\] drives [$tie getName] besides its tie."
      }
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $tied
  }
  puts [format "Scan chain %2d: %5d flops, %3d on ahb_hclk" $chain [llength $order] [llength $fabric]]
}
puts "Lockup latches: $lockups"
