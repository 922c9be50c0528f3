# After global placement: the scan chains are stitched by the cells' final places, and each scan
# port gets the buffer that the flow gave the other ports before global placement, when the scan
# ports had no net yet. The spare cell islands come last, off the chains.
source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(MBP_PORT_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 925 "No cell $::env(MBP_PORT_BUFFER) for the scan ports' buffers."
}
proc scan_port_buffer {block master name input output x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # Repairs keep the port buffers that the flow puts in itself; these they must keep too.
  $buffer setDoNotTouch 1
}
set buffered 0
for {set chain 0} {$chain < $::env(MBP_SCAN_CHAINS)} {incr chain} {
  # scan_in: the port's net keeps the port and the buffer's input; its loads move behind the buffer.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $loads] == 0} {
    utl::error FLW 926 "scan_in\[$chain\] drives nothing."
  }
  set inner [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  lassign [[lindex $loads 0] getAvgXY] ok x y
  scan_port_buffer $block $buffer_master "scan_in_buffer_$chain" $net $inner $x $y
  incr buffered

  # scan_out: the port leaves the last flop's net for a net of its own behind a buffer.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 927 "scan_out\[$chain\] has no driver."
  }
  # The port's own net carries the port's name, as the flow's other port buffers leave it.
  $port disconnect
  if {[$block findNet "scan_out\[$chain\]"] ne "NULL"} {
    utl::error FLW 928 "A net scan_out\[$chain\] stands apart from its port."
  }
  set outer [odb::dbNet_create $block "scan_out\[$chain\]"]
  $port connect $outer
  lassign [$driver getAvgXY] ok x y
  scan_port_buffer $block $buffer_master "scan_out_buffer_$chain" $net $outer $x $y
  incr buffered
}
puts "Scan port buffers: $buffered"

source [file join [file dirname [info script]] spares.tcl]
