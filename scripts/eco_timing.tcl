# Setup or hold slack at the pins of the nets that a metal-only change touched, on the sign-off's
# parasitics, in one corner and one mode (slacks in the libraries' unit, ps)
set corner $::env(ECO_TIMING_CORNER)
set mode $::env(ECO_TIMING_MODE)
set lib_dir $::env(ECO_TIMING_LIBS)
set flavour [dict get {SS SS TT TT FF FF} $corner]

foreach lef $::env(ECO_TIMING_LEFS) {
  read_lef $lef
}
foreach pattern [list "*_LVT_${flavour}_*" "*_SLVT_${flavour}_*" "*INVBUF_RVT_${flavour}_*"] {
  foreach lib [glob -nocomplain -directory $lib_dir $pattern] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_256x32} {
  read_liberty $lib_dir/$macro.lib
}
read_def $::env(ECO_TIMING_DEF)
read_spef $::env(ECO_TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_TIMING_SDC)

set side [expr {$corner eq "FF" ? "min" : "max"}]
set worst ""
set nets 0
set file [open $::env(ECO_TIMING_NETS)]
while {[gets $file name] >= 0} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "no net $name"
  }
  incr nets
  set net_worst ""
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack eq "INF" || $slack eq ""} {
      continue
    }
    if {$net_worst eq "" || $slack < $net_worst} {
      set net_worst $slack
      set net_pin [get_full_name $pin]
    }
  }
  if {$net_worst eq ""} {
    puts [format "%-40s %10s" $name "untimed"]
    continue
  }
  puts [format "%-40s %+10.1f ps  %s" $name $net_worst $net_pin]
  if {$worst eq "" || $net_worst < $worst} {
    set worst $net_worst
  }
}
close $file
if {$worst eq ""} {
  error "no timed pin on the changed nets"
}
puts [format "ECO nets %s %s %s: %d nets, worst %+.1f ps" $mode $corner \
  [expr {$side eq "max" ? "setup" : "hold"}] $nets $worst]
