# Floorplan and scan targets of a placed layout: CHECK_DEF in, CHECK_BREAK optionally sourced first
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_BREAK)] && $::env(CHECK_BREAK) ne ""} {
  source $::env(CHECK_BREAK)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0
proc fail {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# Utilization of the row area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set spare_area 0.0
set spares 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spares
    }
  }
}
# The rows stop at the macros' halos, so their area is the core less the macros and keep-outs.
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set keepouts [expr {$core_area - $macro_area - $rows}]
set utilization [expr {100.0 * $cell_area / $rows}]
puts [format "core %.2f x %.2f um, macros %.1f um2, keep-outs %.1f um2, cells %.1f um2, utilization %.1f%% of the row area" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $macro_area $keepouts $cell_area $utilization]
puts [format "spares %d cells, %.1f um2, %.2f points of the utilization above" $spares $spare_area \
  [expr {100.0 * $spare_area / $rows}]]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 1.5) > 0.01} {
  fail [format "core aspect ratio %.3f, not 1.5" $aspect]
}
# Placement adds buffers, so the placed figure may stand up to 8 points above the revision's
# target (58% for the base, 63% for the final revision in the same outline).
set ceiling [expr {$::env(CHECK_UTILIZATION_TARGET) + 8.0}]
if {$utilization > $ceiling} {
  fail [format "utilization %.1f%% of the row area, over %.1f%%" $utilization $ceiling]
}

# Macros: inside the core, facing their channels, clear of each other and of standard cells
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {MY R0}} {
    fail "[$inst getName] is placed $orient, not MY or R0"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo xMax] <= 0} {
    fail "[$inst getName] has no keep-out on its pin face"
  }
}
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      incr overlaps
    }
  }
}
if {$overlaps} {
  fail "$overlaps standard cells overlap a macro"
}

# Macro clock gates: each macro's clock pin driven straight by a clock gate that stands beside it
set gate_reach 10
set farthest 0
foreach macro $macros {
  set clock_pin [$macro findITerm clk]
  set net [$clock_pin getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    fail "the clock pin of [$macro getName] is not driven by a clock gate"
    continue
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  lassign [$driver getAvgXY] found gate_x gate_y
  set distance [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($dbu)}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $gate_reach} {
    fail [format "the clock gate of %s stands %.1f um from its clock pin, over %d um" [$macro getName] \
      $distance $gate_reach]
  }
}
puts [format "macro clock gates: %d, farthest %.1f um from its clock pin" [llength $macros] $farthest]

# Pin edges
proc edge_of {bterm core} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die [[ord::get_db_block] getDieArea]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  set least ""
  foreach {side distance} $distances {
    if {$least eq "" || $distance < $least} {
      set least $distance
      set best $side
    }
  }
  list $best $x
}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [edge_of $bterm $core] side x
  switch -glob $name {
    upd_* { set want west }
    pub_* { set want east }
    default { set want south }
  }
  if {$side ne $want} {
    fail "pin $name on the $side edge, not $want"
  }
  if {$name eq "core_clk" && ($x - [$die xMin]) > 0.1 * [$die dx]} {
    fail "core_clk is not at the southwest corner"
  }
}

# Signal layers
set top_signal [[ord::get_db_tech] findLayer M7]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [$top_signal getRoutingLevel]} {
        fail "net [$net getName] is routed on [$layer getName]"
        break
      }
    }
  }
}
set config [open [file join [file dirname [info script]] .. flow config.mk]]
set settings [read $config]
close $config
if {![regexp -line {^export MAX_ROUTING_LAYER = M7$} $settings]} {
  fail "the flow does not end signal routing at M7"
}

# Synchronizers' first stages: flops named as synchronizers whose data comes from elsewhere. Such
# a stage may feed its second stage alone, so no chain may carry its bit on into a lockup latch
# or a scan output.
set sync_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match *sync* [$inst getName]]} {
    lappend sync_flops $inst
  }
}
set sync_first {}
foreach inst $sync_flops {
  set net [[$inst findITerm D] getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "" || $driver ni $sync_flops} {
    lappend sync_first $inst
  }
}

# Scan chains: from each scan input through SI pins and lockup latches to its scan output
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  set last_flop ""
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    if {[$net getName] eq "scan_out\[$chain\]" || [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_out\[$chain\]"] >= 0} {
      set ended 1
      break
    }
    set next "NULL"
    set frontier [list $net]
    for {set hop 0} {$hop < 16 && $next eq "NULL" && [llength $frontier]} {incr hop} {
      set buffered {}
      foreach candidate $frontier {
        foreach iterm [$candidate getITerms] {
          set pin [[$iterm getMTerm] getName]
          set inst [$iterm getInst]
          set cell [[$inst getMaster] getName]
          if {$pin eq "SI"} {
            incr length
            set next [[$inst findITerm QN] getNet]
            set last_flop $inst
            break
          }
          if {$pin eq "D" && [string match DLL* $cell]} {
            if {$last_flop ne "" && $last_flop in $sync_first} {
              fail "scan chain $chain carries synchronizer first stage [$last_flop getName] into [$inst getName]"
            }
            set next [[$inst findITerm Q] getNet]
            break
          }
          if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            lappend buffered [[$inst findITerm Y] getNet]
          }
        }
        if {$next ne "NULL"} {
          break
        }
        if {[lsearch -exact [lmap bterm [$candidate getBTerms] { $bterm getName }] "scan_out\[$chain\]"] >= 0} {
          set next $candidate
          break
        }
      }
      set frontier $buffered
    }
    set net $next
  }
  if {!$ended} {
    fail "scan chain $chain does not reach scan_out\[$chain\] (after $length flops)"
  } elseif {$last_flop ne "" && $last_flop in $sync_first} {
    fail "scan chain $chain carries synchronizer first stage [$last_flop getName] into scan_out\[$chain\]"
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan chains: 16, flops $shortest to $longest; synchronizer first stages: [llength $sync_first]"
if {$longest - $shortest > 1} {
  fail "scan chains differ by [expr {$longest - $shortest}] flops"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
