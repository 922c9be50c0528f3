# A clock tree that breaks its targets: one register's clock net takes 1000 ps more at every corner
set pin [lindex [all_registers -clock core_clk -edge_triggered -clock_pins] 0]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
foreach scene [sta::scenes] {
  set_assigned_delay -net -scene $scene -from $driver -to $pin 1000
}
puts "CLOCK_BREAK: [get_full_name $pin] is 1000 ps late"
