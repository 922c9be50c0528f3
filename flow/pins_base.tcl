# Every signal pin fixed at the base revision's place, layer and size
set block [ord::get_db_block]

set file [open $::env(MBP_BASE_PINS)]
set header ""
set places [dict create]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || $line eq ""} {
    continue
  }
  set fields [split $line ,]
  if {$header eq ""} {
    set header $fields
    continue
  }
  set row [dict create {*}[concat {*}[lmap name $header value $fields { list $name $value }]]]
  # The supply straps are area pins of the power grid, which builds them itself.
  if {[dict get $row use] ne "signal"} {
    continue
  }
  set port [dict get $row port]
  if {[dict exists $places $port]} {
    utl::error FLW 930 "$::env(MBP_BASE_PINS) gives $port more than one shape."
  }
  dict set places $port $row
}
close $file

# Ports and rows must pair off.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  lappend ports $port
  if {![dict exists $places $port]} {
    utl::error FLW 931 "Port $port has no place in $::env(MBP_BASE_PINS)."
  }
}
set missing [lmap port [dict keys $places] { if {$port in $ports} { continue } { set port } }]
if {[llength $missing] > 0} {
  utl::error FLW 932 "$::env(MBP_BASE_PINS) places ports that the netlist lacks: $missing"
}

# A pin already on its shape is kept, any other placed anew
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set placed 0
dict for {port row} $places {
  dict with row {
    set box [list $layer [expr {round(($x - $width / 2.0) * $units)}] \
      [expr {round(($y - $height / 2.0) * $units)}] [expr {round(($x + $width / 2.0) * $units)}] \
      [expr {round(($y + $height / 2.0) * $units)}]]
  }
  set shapes {}
  foreach bpin [[$block findBTerm $port] getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax]]
    }
  }
  if {$shapes eq [list $box]} {
    continue
  }
  place_pin -pin_name $port -layer [dict get $row layer] \
    -location [list [dict get $row x] [dict get $row y]] \
    -pin_size [list [dict get $row width] [dict get $row height]]
  incr placed
}
puts "Base pins: [dict size $places] from $::env(MBP_BASE_PINS), $placed placed anew"
