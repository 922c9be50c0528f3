# A clock tree that breaks its targets: a buffer that drives registers loses its input
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_property [$driver instance] liberty_cell]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    break
  }
}
set input [get_pins -of_objects [$driver instance] -filter "direction == input"]
disconnect_pin [get_full_name [get_nets -of_objects $input]] $input
puts "CLOCK_BREAK: [get_full_name $input] is cut from the tree"
