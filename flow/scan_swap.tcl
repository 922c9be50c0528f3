# Scan flop substitution
source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "The netlist has no scan_en net."
}

# Every register must be a plain flop with a scan twin; no other kind may stay unscanned.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $name] && ![regexp {^DFFHQN} $name]} {
    utl::error FLW 911 "[$inst getName] is a $name, which has no scan twin."
  }
  set twin [plan_scan_twin $master]
  if {$twin eq ""} {
    continue
  }

  # SDFH keeps D, CLK and QN of DFFHQN, so the function stays when scan_en is low.
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${inst_name}__scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  incr swapped
}
puts "Scan flops swapped in: $swapped"
