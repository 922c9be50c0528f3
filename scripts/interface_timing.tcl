# Interface timing of the block as its hand-off views give it, beside the port budgets it was signed with
set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set design yardang_mbp
set transition 20

# Interfaces, each with its input and output ports
set interfaces {
  update {upd_valid upd_data[*]} {upd_ready}
  publish {pub_ready} {pub_valid pub_data[*]}
  AHB-Lite {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
            ahb_hwdata[*] ahb_hready} {ahb_hreadyout ahb_hresp ahb_hrdata[*]}
  "core reset" {core_rst_n} {}
  "fabric reset" {ahb_hresetn} {}
  test {scan_en scan_in[*]} {scan_out[*]}
}

foreach file [list ${design}_$corner.lib ${design}_${mode}.sdc handoff.txt] {
  if {![file readable $views/$file]} {
    puts "FAIL no $file in $views"
    exit 1
  }
}

# Budgets, loads and clock periods of one functional mode, as the hand-off SDC gives them
set budgets {}
set loads {}
set periods {}
set sdc [open $views/${design}_${mode}.sdc]
while {[gets $sdc line] >= 0} {
  if {[regexp {^create_clock -name (\S+) -period (\S+)} $line -> clock period]} {
    dict set periods $clock $period
  } elseif {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -max .*\[get_ports \{([^\}]+)\}\]$} \
               $line -> kind delay clock port]} {
    dict set budgets $kind $port $clock $delay
  } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]$} $line -> load port]} {
    dict set loads $port $load
  }
}
close $sdc
if {[dict size $periods] != 2 || ![dict exists $budgets input] || ![dict exists $budgets output] || ![dict size $loads]} {
  puts "FAIL $views/${design}_${mode}.sdc gives no clocks, budgets or loads that this script can read"
  exit 1
}

# One corner a session: the internal clock latency is reported from the first library read.
read_liberty $views/${design}_$corner.lib

# A top that holds the block alone, with every port of the block brought out
set widths {}
set directions {}
foreach pin [get_lib_pins $design/$design/*] {
  set name [get_name $pin]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set known [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
    dict set widths $bus [expr {max($bit + 1, $known)}]
  } elseif {![dict exists $widths $name]} {
    dict set widths $name 0
  }
  dict set directions [regsub {\[\d+\]$} $name ""] [get_property $pin direction]
}
set wrapper [file tempfile wrapper_path /tmp/interface_top.v]
puts $wrapper "module interface_top ([join [dict keys $widths] {, }]);"
dict for {name width} $widths {
  set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $wrapper "  [dict get $directions $name] $range$name;"
}
puts $wrapper "  $design block ([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_path
file delete $wrapper_path
link_design interface_top

# Clocks propagated, so that every arc counts from the edge at the block's clock pin
foreach {clock period} $periods {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $periods] { list -group $clock }]]
set_propagated_clock [all_clocks]
set_input_transition $transition [all_inputs]
dict for {port load} $loads {
  set_load $load [get_ports $port]
}
set data_inputs [lmap port [all_inputs] {
  if {[get_name $port] in [dict keys $periods]} continue
  set port
}]
foreach clock [dict keys $periods] {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Worst figures by port and clock
# With zero external delay a setup slack is the period less the setup time, a hold slack the negative
# hold time, and an output's slacks give its latest and earliest clock to output.
set figures {}
proc keep {key value worse} {
  global figures
  if {![dict exists $figures $key] || [$worse $value [dict get $figures $key]]} {
    dict set figures $key $value
  }
}
proc later {a b} { expr {$a > $b} }
proc earlier {a b} { expr {$a < $b} }
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 4 \
                 -unique_edges_to_endpoint] {
    set clock [get_name [get_property $end endpoint_clock]]
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set period [dict get $periods $clock]
    if {[get_property $start direction] eq "input"} {
      set port [get_name $start]
      if {$delay eq "max"} {
        keep [list $port $clock setup] [expr {$period - $slack}] later
      } else {
        keep [list $port $clock hold] [expr {-$slack}] later
      }
    } else {
      set port [get_name [get_property $end endpoint]]
      if {$delay eq "max"} {
        keep [list $port $clock latest] [expr {$period - $slack}] later
      } else {
        keep [list $port $clock earliest] $slack earlier
      }
    }
  }
}

# Insertion delay inside the block, from each clock pin to the registers
set insertion {}
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 1
set edge ""
foreach line [split [sta::redirect_string_end] "\n"] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    set edge ""
  } elseif {[regexp {^(rise|fall) -> } $line -> edge]} {
  } elseif {$edge eq "rise" && [regexp {^\s*(\S+)\s+(\S+) internal clock latency$} $line -> early late]} {
    dict set insertion $clock [list $early $late]
  }
}

# Report
puts "Interface timing of $design at the $corner corner, from $views/${design}_$corner.lib"
set manifest [open $views/handoff.txt]
while {[gets $manifest line] >= 0} {
  puts "  $line"
}
close $manifest
puts "Times in ps from the clock edge at the block's clock pin, at $transition ps transition on every input"
puts "and the sign-off loads on the outputs. Setup and hold are the worst over the timed inputs, and clock"
puts "to output the latest and the earliest over the outputs. Budgets are the external delays of the"
puts "functional mode, counted from the mean clock arrival at the registers."
puts ""

proc worst {ports clock kind pick} {
  global figures
  set values [lmap port $ports {
    if {![dict exists $figures [list $port $clock $kind]]} continue
    dict get $figures [list $port $clock $kind]
  }]
  expr {[llength $values] ? [format %.1f [tcl::mathfunc::$pick {*}$values]] : "-"}
}
proc timed {ports clock kinds} {
  global figures
  llength [lmap port $ports {
    if {![llength [lmap kind $kinds { if {[dict exists $figures [list $port $clock $kind]]} { set kind } else continue }]]} continue
    set port
  }]
}
proc budget {kind ports clock} {
  global budgets
  set values [lsort -unique -real [lmap port $ports {
    if {![dict exists $budgets $kind $port $clock]} continue
    format %.0f [dict get $budgets $kind $port $clock]
  }]]
  expr {[llength $values] ? [join $values /] : "-"}
}

set format "%-13s %-9s %7s %7s %7s %7s %7s %8s %6s %6s"
puts [format $format interface clock inputs setup hold outputs latest earliest "in" out]
set failures 0
foreach {name input_patterns output_patterns} $interfaces {
  set inputs [lmap port [get_ports -quiet $input_patterns] { get_name $port }]
  set outputs [lmap port [get_ports -quiet $output_patterns] { get_name $port }]
  set rows 0
  foreach clock [dict keys $periods] {
    set timed_inputs [timed $inputs $clock {setup hold}]
    set timed_outputs [timed $outputs $clock {latest earliest}]
    if {$timed_inputs + $timed_outputs == 0} continue
    incr rows
    puts [format $format $name $clock "$timed_inputs/[llength $inputs]" [worst $inputs $clock setup max] \
      [worst $inputs $clock hold max] "$timed_outputs/[llength $outputs]" [worst $outputs $clock latest max] \
      [worst $outputs $clock earliest min] [budget input $inputs $clock] [budget output $outputs $clock]]
  }
  if {!$rows} {
    puts "FAIL $name: no arc of the view reaches its ports"
    incr failures
  }
}

puts ""
puts [format "%-9s %9s %9s" clock earliest latest]
foreach clock [dict keys $periods] {
  if {![dict exists $insertion $clock]} {
    puts "FAIL the view gives no insertion delay for $clock"
    incr failures
    continue
  }
  puts [format "%-9s %9s %9s" $clock {*}[dict get $insertion $clock]]
}
puts "Insertion delay in ps inside the block, from its clock pin to the registers, as the view gives it."

if {$failures} {
  puts "interface timing: $failures failures"
  exit 1
}
