# Release 1.2: CONTROL bit 1 (implied-only conflation) on the final revision's release 1.1 layout,
# with spare cells and new wires only

set start_def $::env(MBP_ECO_START_DEF)
set chains_file $::env(MBP_ECO_CHAINS)
set out_dir $::env(MBP_ECO_OUT)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]

# Queries on the netlist
# Names are compared without the escapes that the DEF puts before brackets.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set by_name {}
foreach cell [$block getInsts] {
  dict set by_name [plain [$cell getName]] $cell
}

proc inst {name} {
  if {![dict exists $::by_name $name]} {
    error "no instance $name"
  }
  return [dict get $::by_name $name]
}

# The one instance whose name begins with the prefix (synthesis appends the register kind)
proc inst_like {prefix} {
  set found [lsearch -all -inline -glob [dict keys $::by_name] [string map {[ \\[ ] \\] * \\* ? \\?} $prefix]*]
  if {[llength $found] != 1} {
    error "[llength $found] instances begin with $prefix, one expected"
  }
  return [inst [lindex $found 0]]
}

proc pin {inst name} {
  set term [$inst findITerm $name]
  if {$term eq "NULL"} {
    error "no pin $name on [$inst getName]"
  }
  return $term
}

proc net_of {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    error "pin $name of [$inst getName] is on no net"
  }
  return $net
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc loads {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend found $term
    }
  }
  return $found
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  error "[$inst getName] has no output"
}

# Net driven by an inverter of the given net
proc inverted {net} {
  foreach term [loads $net] {
    if {[string match INVx* [master_of [$term getInst]]]} {
      return [output_net [$term getInst]]
    }
  }
  error "no inverter of [$net getName]"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Spare cells
# An unused spare has every input on its island's tie-low net and every output open.
set spare_kinds {sdfh inv buf nand2 nor2 aoi21 oai21 xor2 icg tiehi tielo}
set taken {}

proc spare_island {inst} {
  if {![regexp "^spare_(.+)_([join $::spare_kinds |])_\[0-9\]+\$" [$inst getName] -> island kind]} {
    return ""
  }
  return [list $island $kind]
}

proc unused {inst} {
  lassign [spare_island $inst] island kind
  foreach term [$inst getITerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    set pin [[$term getMTerm] getName]
    if {[$term isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$kind eq "sdfh" && $pin eq "CLK"} {
      continue
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${island}_tie_low"} {
      return 0
    }
  }
  return 1
}

proc spare_cells {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[spare_island $inst] ne ""} {
      lappend found $inst
    }
  }
  return $found
}
set spares [spare_cells]

# The nearest unused spares of the given kinds, all from one island, for a function at a point
proc take_spares {point kinds use {only ""}} {
  set best ""
  set best_distance ""
  set islands {}
  foreach inst $::spares {
    lassign [spare_island $inst] island kind
    if {[dict exists $::taken [$inst getName]] || ![unused $inst] || ($only ne "" && $island ne $only)} {
      continue
    }
    dict lappend islands $island [list $kind $inst]
  }
  dict for {island cells} $islands {
    set chosen {}
    foreach kind $kinds {
      set found ""
      foreach entry $cells {
        lassign $entry cell_kind inst
        if {$cell_kind eq $kind && $inst ni $chosen} {
          set found $inst
          break
        }
      }
      if {$found eq ""} {
        set chosen ""
        break
      }
      lappend chosen $found
    }
    if {$chosen eq ""} {
      continue
    }
    set far 0
    foreach inst $chosen {
      set far [expr {max($far, [distance $point [centre $inst]])}]
    }
    if {$best eq "" || $far < $best_distance} {
      set best $chosen
      set best_distance $far
    }
  }
  if {$best eq ""} {
    error "no island has $kinds free for $use"
  }
  foreach inst $best {
    dict set ::taken [$inst getName] $use
  }
  return $best
}

# Connections
set changed {}

proc note_net {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] $net
  }
}

proc attach {inst pin_name net} {
  set term [pin $inst $pin_name]
  note_net [$term getNet]
  $term disconnect
  $term connect $net
  note_net $net
}

proc detach {inst pin_name} {
  set term [pin $inst $pin_name]
  note_net [$term getNet]
  $term disconnect
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  note_net $net
  return $net
}

# Design nets
# The conflation enable reaches the eight newest_match gates of the slots through one inverter.
set enable_flop [inst_like {u_regs.gen_conflation.enable$}]
set enable_low [net_of $enable_flop QN]
set enable_high ""
foreach term [loads $enable_low] {
  set cell [$term getInst]
  if {[string match INVx* [master_of $cell]]} {
    set net [output_net $cell]
    set gates [lmap load [loads $net] {$load getInst}]
    if {[llength $gates] == 8 && [lsearch -not -glob [lmap g $gates {master_of $g}] AND4x*] < 0} {
      set enable_high $net
    }
  }
}
if {$enable_high eq ""} {
  error "no net of the enable feeds the eight slot gates"
}

# Each slot gate, the slot's outright flag (both type bits 0) and its complement
set slots {}
foreach term [loads $enable_high] {
  set gate [$term getInst]
  set slot ""
  foreach input [$gate getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set source [driver [$input getNet]]
    while {[regexp {^(INV|BUF)x} [master_of $source]]} {
      set source [driver [net_of $source A]]
    }
    if {[regexp {^gen_conflation\.u_conflate\.valid\[([0-7])\]} [plain [$source getName]] -> index]} {
      set slot $index
    }
  }
  if {$slot eq ""} {
    error "slot gate [$gate getName] has no valid bit"
  }
  set type_127 [net_of [inst_like "gen_conflation.u_conflate.gen_entry\[$slot\].data\[127\]\$"] QN]
  set type_126 [net_of [inst_like "gen_conflation.u_conflate.gen_entry\[$slot\].data\[126\]\$"] QN]
  set outright ""
  foreach load [loads $type_127] {
    set cell [$load getInst]
    if {[string match AND2x* [master_of $cell]] && [[net_of $cell A] getName] in [list [$type_127 getName] [$type_126 getName]] \
        && [[net_of $cell B] getName] in [list [$type_127 getName] [$type_126 getName]]} {
      set outright [output_net $cell]
    }
  }
  if {$outright eq ""} {
    error "slot $slot has no outright flag"
  }
  dict set slots $slot [dict create gate $gate pin [[$term getMTerm] getName] outright $outright \
    not_outright [inverted $outright]]
}
if {[dict size $slots] != 8} {
  error "[dict size $slots] slots found, 8 expected"
}

# CONTROL write strobe, its complement and the core reset, from the enable's next-state gate
set enable_next [driver [net_of $enable_flop D]]
set inputs {}
foreach term [$enable_next getITerms] {
  if {[$term isInputSignal]} {
    lappend inputs [[$term getNet] getName]
  }
}
set write_strobe ""
set reset_low ""
foreach name [lsort -unique $inputs] {
  if {[llength [lsearch -all $inputs $name]] == 2} {
    set reset_low [$block findNet $name]
  }
  set net [$block findNet $name]
  if {![catch {inverted $net} complement] && [$complement getName] in $inputs} {
    set write_strobe $net
    set write_strobe_low $complement
  }
}
if {$write_strobe eq "" || $reset_low eq ""} {
  error "the enable's next-state gate [$enable_next getName] is not a write mux with reset"
}

# CONTROL address decode: the input of the write strobe's AND that comes from access_addr alone
proc source_registers {net depth} {
  set cell [driver $net]
  if {[string match SDF* [master_of $cell]]} {
    return [list [$cell getName]]
  }
  if {$depth == 0} {
    return [list ?]
  }
  set found {}
  foreach term [$cell getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend found {*}[source_registers [$term getNet] [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}
set control_decode ""
foreach name {A B} {
  set net [net_of [driver $write_strobe] $name]
  set sources [source_registers $net 4]
  if {[llength $sources] == 8 && [lsearch -not -glob [lmap name $sources {plain $name}] {u_regs.access_addr\[*}] < 0} {
    set control_decode $net
  }
}
if {$control_decode eq ""} {
  error "no input of [[driver $write_strobe] getName] is the CONTROL address decode"
}

set write_data_low [net_of [inst_like {u_regs.access_wdata[1]$}] QN]

# Read data bit 1 before its register's enable gate: the net on two inputs of that gate
set read_flop [inst_like {u_regs.rdata[1]$}]
set read_gate [driver [net_of $read_flop D]]
set read_pins {}
set read_bit ""
foreach term [$read_gate getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  set name [[$term getNet] getName]
  dict lappend read_pins $name [[$term getMTerm] getName]
}
dict for {name pins} $read_pins {
  if {[llength $pins] == 2} {
    set read_bit [$block findNet $name]
    set read_bit_pins $pins
  }
}
if {$read_bit eq "" || ![string match NAND2x* [master_of [driver $read_bit]]]} {
  error "read data bit 1 is not one NAND2 on two inputs of [$read_gate getName]"
}

# ECO level bit 0
set level_tie [inst {u_regs.gen_eco_level[0].u_tie.gen_low.u_cell}]
set level_net [net_of $level_tie L]

# The bit's flop stands beside the slot gates, because its path to them is the critical one: the
# enable reaches them at 478 ps at SS, about 110 ps before they must settle. Its next state and its
# read term are formed in the register block, which sends the next state there and receives the
# bit back, each wire through a repeater half way.
set gate_points [lmap slot [dict keys $slots] {centre [dict get $slots $slot gate]}]
set slots_point [list [expr {[tcl::mathop::+ {*}[lmap p $gate_points {lindex $p 0}]] / 8}] \
  [expr {[tcl::mathop::+ {*}[lmap p $gate_points {lindex $p 1}]] / 8}]]
set regs_point [centre $enable_flop]
set middle [list [expr {([lindex $regs_point 0] + [lindex $slots_point 0]) / 2}] \
  [expr {([lindex $regs_point 1] + [lindex $slots_point 1]) / 2}]]

set flop [lindex [take_spares $slots_point {sdfh} "implied_only register"] 0]
lassign [take_spares $regs_point {nand2 nand2 aoi21 oai21 inv inv} "implied_only write and read"] \
  write_nand reset_nand next_aoi read_oai decode_inv read_inv
set back_near [lindex [take_spares [centre $flop] {buf} "implied_only back to the register block"] 0]
lassign [take_spares $middle {buf buf} "implied_only repeaters half way"] back_middle next_middle

# Next state ~rst & (write ? wdata[1] : bit), from complements: the flop's QN, the QN of
# access_wdata[1] and the inverted write strobe
set bit_low [new_net eco_implied_only_n]
set bit_back_near [new_net eco_implied_only_n_back1]
set bit_back [new_net eco_implied_only_n_back]
set next_state [new_net eco_implied_only_next]
set next_far [new_net eco_implied_only_next_rep]
set write_term [new_net eco_implied_only_write_n]
set hold_term [new_net eco_implied_only_clear]
attach $flop QN $bit_low
attach $back_near A $bit_low
attach $back_near Y $bit_back_near
attach $back_middle A $bit_back_near
attach $back_middle Y $bit_back
attach $write_nand A $write_strobe
attach $write_nand B $write_data_low
attach $write_nand Y $write_term
attach $reset_nand A $reset_low
attach $reset_nand B $write_term
attach $reset_nand Y $hold_term
attach $next_aoi A1 $write_strobe_low
attach $next_aoi A2 $bit_back
attach $next_aoi B $hold_term
attach $next_aoi Y $next_state
attach $next_middle A $next_state
attach $next_middle Y $next_far
attach $flop D $next_far

# Read term read | (decode & bit) in front of the read data register's input gate
set decode_low [new_net eco_control_decode_n]
set read_low [new_net eco_read_bit1_n]
set read_new [new_net eco_read_bit1]
attach $decode_inv A $control_decode
attach $decode_inv Y $decode_low
foreach name $read_bit_pins {
  attach $read_gate $name $read_new
}
attach $read_inv A $read_bit
attach $read_inv Y $read_low
attach $read_oai A1 $decode_low
attach $read_oai A2 $bit_back
attach $read_oai B $read_low
attach $read_oai Y $read_new

# Scan: the flop joins the chain link nearest to it whose ends share its clock leaf, on a chain of
# the shortest length, so the chains stay within one flop of each other.
set leaf [net_of $flop CLK]
set chain_of {}
set previous {}
set lengths {}
set chain ""
set channel [open $chains_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) length (\d+)} $line -> chain length]} {
    dict set lengths $chain $length
    set last ""
    continue
  }
  set name [plain [string trim $line]]
  dict set chain_of $name $chain
  dict set previous $name $last
  set last $name
}
close $channel
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set here [centre $flop]
set best ""
foreach term [$leaf getITerms] {
  set next [$term getInst]
  set name [plain [$next getName]]
  if {![dict exists $chain_of $name] || [dict get $previous $name] eq ""} {
    continue
  }
  set before [inst [dict get $previous $name]]
  if {[dict get $lengths [dict get $chain_of $name]] != $shortest || [[net_of $before CLK] getName] ne [$leaf getName]} {
    continue
  }
  set detour [expr {[distance [centre $before] $here] + [distance $here [centre $next]] \
    - [distance [centre $before] [centre $next]]}]
  if {$best eq "" || $detour < $best_detour} {
    set best $next
    set best_detour $detour
  }
}
if {$best eq ""} {
  error "no chain link on [$leaf getName]"
}
set scan_next $best
set scan_in [net_of $scan_next SI]
attach $flop SI $scan_in
attach $flop SE [net_of $scan_next SE]
attach $scan_next SI $bit_low

# The bit and the complement of the enable in each of the two islands nearest the slot gates, so
# that every inverter drives only the gates of its own island
set centres {}
foreach inst $spares {
  dict lappend centres [lindex [spare_island $inst] 0] [centre $inst]
}
set nearest {}
dict for {island points} $centres {
  set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  lappend nearest [list [distance $slots_point [list $x $y]] $island]
}
set polarities {}
foreach entry [lrange [lsort -integer -index 0 $nearest] 0 1] {
  set island [lindex $entry 1]
  lassign [take_spares $slots_point {inv inv} "implied_only and enable at the slot gates" $island] \
    bit_inv enable_inv
  set bit_high [new_net eco_implied_only_$island]
  set enable_low [new_net eco_conflation_enable_n_$island]
  attach $bit_inv A $bit_low
  attach $bit_inv Y $bit_high
  attach $enable_inv A $enable_high
  attach $enable_inv Y $enable_low
  dict set polarities $island [list $bit_high $enable_low]
}

proc polarity {cell} {
  set island [lindex [spare_island $cell] 0]
  if {![dict exists $::polarities $island]} {
    set island [lindex [dict keys $::polarities] 0]
  }
  return [dict get $::polarities $island]
}

# Each slot's enable: enable & ~(implied_only & outright), in whichever form the nearest island
# has free cells for
set recipes {
  aoi {aoi21}
  nor {nor2 nor2}
  oai {oai21 inv}
  nand {nand2 nand2 inv}
}
foreach slot [lsort [dict keys $slots]] {
  set gate [dict get $slots $slot gate]
  set point [centre $gate]
  set best ""
  foreach {recipe kinds} $recipes {
    if {[catch {take_spares $point $kinds "slot $slot enable"} cells]} {
      continue
    }
    set far [tcl::mathfunc::max {*}[lmap c $cells {distance $point [centre $c]}]]
    if {$best ne ""} {
      if {$far >= $best_far} {
        foreach c $cells {
          dict unset taken [$c getName]
        }
        continue
      }
      foreach c $best_cells {
        dict unset taken [$c getName]
      }
    }
    set best $recipe
    set best_cells $cells
    set best_far $far
  }
  if {$best eq ""} {
    error "no spares left for slot $slot"
  }
  set outright [dict get $slots $slot outright]
  set not_outright [dict get $slots $slot not_outright]
  set slot_enable [new_net eco_slot${slot}_enable]
  lassign [polarity [lindex $best_cells 0]] bit_high enable_low_local
  switch $best {
    aoi {
      lassign $best_cells aoi
      attach $aoi A1 $bit_high
      attach $aoi A2 $outright
      attach $aoi B $enable_low_local
      attach $aoi Y $slot_enable
    }
    nor {
      lassign $best_cells both once
      set both_net [new_net eco_slot${slot}_blocked]
      attach $both A $bit_low
      attach $both B $not_outright
      attach $both Y $both_net
      attach $once A $enable_low_local
      attach $once B $both_net
      attach $once Y $slot_enable
    }
    oai {
      lassign $best_cells oai inv
      set low [new_net eco_slot${slot}_enable_n]
      attach $oai A1 $bit_low
      attach $oai A2 $not_outright
      attach $oai B $enable_high
      attach $oai Y $low
      attach $inv A $low
      attach $inv Y $slot_enable
    }
    nand {
      lassign $best_cells both once inv
      set both_net [new_net eco_slot${slot}_allowed]
      set low [new_net eco_slot${slot}_enable_n]
      attach $both A $bit_high
      attach $both B $outright
      attach $both Y $both_net
      attach $once A $enable_high
      attach $once B $both_net
      attach $once Y $low
      attach $inv A $low
      attach $inv Y $slot_enable
    }
  }
  attach $gate [dict get $slots $slot pin] $slot_enable
  puts "slot $slot: [$gate getName] through $best ([join [lmap c $best_cells {$c getName}] {, }])"
}

# ECO level 1: bit 0 from the nearest spare tie-high cell
set level_high [lindex [take_spares [centre $level_tie] {tiehi} "ECO level bit 0"] 0]
detach $level_tie L
attach $level_high H $level_net

# Routing of the changed nets alone
# Every other net is held as a special net, so that the router takes its wires as fixed shapes
# and leaves them as they are. Only the changed nets lose their wires.
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $changed $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } elseif {![$net isSpecial]} {
    $net setSpecial
    lappend held $net
  }
}
puts "[dict size $changed] nets changed, [llength $held] held"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
set markers [drt::detailed_route_num_drvs]
foreach net $held {
  $net clearSpecial
}
if {$markers} {
  error "the router left $markers violations ($out_dir/eco_drc.rpt)"
}
foreach name [dict keys $changed] {
  set net [dict get $changed $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    error "net $name is not routed"
  }
}

write_def $out_dir/final.def
# The netlist leaves out taps and fillers, which have supply pins only, as the flow's does
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] {
      expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]
    if {$signals eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $out_dir/final.v -remove_cells $physical

# Record: spares used, pin by pin, and the changed nets with their lengths
set used [open $out_dir/spares_used.tsv w]
puts $used "# instance\tisland\tpin\tnet"
dict for {name use} $taken {
  set cell [inst $name]
  lassign [spare_island $cell] island kind
  foreach term [$cell getITerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getNet] eq "NULL"} {
      continue
    }
    puts $used "$name\t$island\t[[$term getMTerm] getName]\t[plain [[$term getNet] getName]]"
  }
}
close $used

# The spare flops that became registers, with their names in the RTL
set registers [open $out_dir/registers.tsv w]
puts $registers "# spare\tregister"
puts $registers "[$flop getName]\tu_regs.gen_conflation.implied_only"
close $registers

set record [open $out_dir/eco.rpt w]
puts $record "Metal-only change of $start_def"
puts $record "Spares used: [dict size $taken]"
dict for {name use} $taken {
  puts $record [format "  %-28s %-22s %s" $name [master_of [inst $name]] $use]
}
puts $record "Scan: [$flop getName] joins chain [dict get $chain_of [plain [$scan_next getName]]] before [plain [$scan_next getName]]"
puts $record "Nets changed: [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
  puts $record [format "  %-36s %4d pins %9.2f um" $name [llength [$net getITerms]] $length]
}
puts $record "Router violations: $markers"
close $record
