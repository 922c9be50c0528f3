# Macro roles, column plan, channel widths and outline, all derived from the netlist and the LEFs

proc plan_um {dbu} {
  expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc plan_dbu {um} {
  expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc plan_snap {value step} {
  expr {ceil($value / $step - 1e-9) * $step}
}

proc plan_signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Pin pitch of a macro, from its pin shapes
proc plan_pin_pitch {master} {
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set ys [lsort -integer $ys]
  set pitch ""
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set gap [expr {$high - $low}]
    if {$gap > 0 && ($pitch eq "" || $gap < $pitch)} {
      set pitch $gap
    }
  }
  plan_um $pitch
}

# Rows stop short of a pin edge by the M5 tracks that the pins' access vias take (a landing of
# minimum area and its end spacing per pin, stacked on one track while they fit in a pin pitch)
# and one site of clearance. The south end of a column keeps one row clear of the rails.
proc plan_pin_halo {} {
  lassign [plan_site] site_width
  set layer [[ord::get_db_tech] findLayer M5]
  set landing [plan_um [expr {[$layer getArea] / [$layer getWidth] + [$layer getSpacing]}]]
  set halo 0.0
  foreach name $::env(MBP_MACROS) {
    set master [[ord::get_db] findMaster $name]
    set tracks [expr {ceil($landing / [plan_pin_pitch $master])}]
    set halo [expr {max($halo, $tracks * [plan_um [$layer getPitch]])}]
  }
  expr {[plan_snap $halo $site_width] + $site_width}
}

proc plan_end_halo {} {
  lindex [plan_site] 1
}

proc plan_site {} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return [list [plan_um [$site getWidth]] [plan_um [$site getHeight]]]
    }
  }
  utl::error FLW 900 "No site $::env(PLACE_SITE) in the libraries."
}

# Track density per um, derated as the global router derates it
proc plan_tracks {layer_name strap} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [plan_um [$layer getPitch]]
  set density [expr {(1.0 - [dict get $::env(MBP_ROUTING_ADJUSTMENT) $layer_name]) / $pitch}]
  if {$strap ne ""} {
    lassign $strap width spacing strap_pitch
    set min_space [plan_um [$layer getSpacing]]
    set blocked [expr {2 * ($width + 2 * $min_space)}]
    set density [expr {$density * (1.0 - $blocked / $strap_pitch)}]
  }
  return $density
}

# Roles by master and instance name
proc plan_roles {} {
  set roles [dict create]
  set banks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set key "[$master getName] [string map {\\ {}} [$inst getName]]"
    if {[regexp {^fakeram_256x64 .*gen_bank\[(\d+)\]} $key -> index]} {
      dict set banks $index $inst
    } elseif {[regexp {^fakeram_256x128 .*mirror_(bid|ask)_([01])\M} $key -> side copy]} {
      dict set roles mirror_${side}_$copy $inst
    } elseif {[regexp {^fakeram_256x128 .*dep_table} $key]} {
      dict set roles dep $inst
    } elseif {[regexp {^fakeram_256x128 .*(bid|ask)[^ ]*store} $key -> side]} {
      dict set roles store_$side $inst
    } elseif {[regexp {^fakeram7_256x32 .*def_table} $key]} {
      dict set roles def $inst
    } else {
      utl::error FLW 901 "Macro $key has no role in the column plan."
    }
  }

  set depth [expr {[dict size $banks] / 2}]
  dict for {index inst} $banks {
    set side [expr {$index < $depth ? "bid" : "ask"}]
    dict set roles bank_${side}_[expr {$index % $depth}] $inst
  }

  set expected {mirror_bid_0 mirror_bid_1 mirror_ask_0 mirror_ask_1 dep def store_bid store_ask}
  for {set level 0} {$level < $depth} {incr level} {
    lappend expected bank_bid_$level bank_ask_$level
  }
  foreach role $expected {
    if {![dict exists $roles $role]} {
      utl::error FLW 902 "No macro found for $role (DEPTH $depth)."
    }
  }
  if {[dict size $roles] != [llength $expected]} {
    utl::error FLW 903 "Found [dict size $roles] macros, the plan expects [llength $expected]."
  }
  return [list $depth $roles]
}

# Slots from west to east. A slot is a pair of columns facing one channel, MY west and R0 east,
# or a single MY column facing the east band. Columns list their roles from south to north.
proc plan_slots {depth stacked} {
  set slots {}
  set bank_levels {}
  if {!$stacked} {
    set deep [expr {$depth - 3}]
    set per_column 3
  } else {
    set deep $depth
    set per_column 4
  }
  for {set level 0} {$level < $deep} {incr level} {
    lappend bank_levels $level
  }

  for {set first 0} {$first < [llength $bank_levels]} {incr first $per_column} {
    set levels [lrange $bank_levels $first [expr {$first + $per_column - 1}]]
    lappend slots [list [lmap level $levels { string cat bank_bid_$level }] \
      [lmap level $levels { string cat bank_ask_$level }]]
  }

  if {!$stacked} {
    set level_a [expr {$depth - 3}]
    set level_b [expr {$depth - 2}]
    set level_c [expr {$depth - 1}]
    # A bank slot with fewer than three levels leaves an open area below its columns, where the
    # placer puts the mirror write buffer, the lanes and the publish queues. The columns beside it
    # turn their pins to it: the single banks stand back to back in its middle, and the bid mirror
    # copy 1 and the ask mirror copy 0 face it from the west and the east, each with a bank of the
    # level next to it. Their other copies face channels of their own one column further out.
    # Without an open area, the two copies of one side share a channel, since they share their
    # write data.
    set open {}
    if {[llength [lindex $slots end 0]] < $per_column} {
      set open [lindex $slots end]
      set slots [lrange $slots 0 end-1]
    }
    if {$open ne ""} {
      lassign $open open_bid open_ask
      lappend slots [list [list bank_bid_$level_a mirror_bid_0] {}]
      lappend slots [list [list bank_ask_$level_a mirror_bid_1] $open_bid]
      lappend slots [list $open_ask [list bank_bid_$level_b mirror_ask_0]]
      lappend slots [list {} [list bank_ask_$level_b mirror_ask_1]]
    } else {
      lappend slots [list [list bank_bid_$level_a mirror_bid_0] [list bank_ask_$level_a mirror_bid_1]]
      lappend slots [list [list bank_bid_$level_b mirror_ask_0] [list bank_ask_$level_b mirror_ask_1]]
    }
    lappend slots [list [list bank_bid_$level_c store_bid] [list bank_ask_$level_c store_ask]]
    lappend slots [list [list def dep] {}]
  } else {
    lappend slots [list [list mirror_bid_0 mirror_ask_1] [list mirror_ask_0 mirror_bid_1]]
    lappend slots [list [list def store_bid] [list store_ask dep]]
  }
  return $slots
}

proc plan_column_size {roles column} {
  set width 0.0
  set height 0.0
  set pins 0
  foreach role $column {
    set master [[dict get $roles $role] getMaster]
    set width [expr {max($width, [plan_um [$master getWidth]])}]
    set height [expr {$height + [plan_um [$master getHeight]]}]
    incr pins [plan_signal_pins $master]
  }
  set track [plan_um [[[ord::get_db_tech] findLayer M4] getPitch]]
  set height [expr {$height + ([llength $column] - 1) * $::env(MBP_MACRO_GAP_TRACKS) * $track}]
  list $width $height $pins
}

# Channel width from the pins that face it. Every pin's net is taken to leave the channel: along
# it on M3, M5 and M7 within the channel and on M7 over the columns that face it, or across the
# columns on M6 (M5 over a macro is left to the straps that feed its M4 supply pins). A column's
# back abuts another column, so the M6 tracks over a pair of columns serve the two channels that
# the pair faces, half each.
proc plan_channel {roles slot} {
  lassign [plan_site] site_width
  set along [expr {[plan_tracks M3 {}] + [plan_tracks M5 $::env(MBP_M5_STRAP)] \
    + [plan_tracks M7 $::env(MBP_M7_STRAP)]}]
  set over [plan_tracks M7 $::env(MBP_M7_STRAP)]
  set across [plan_tracks M4 {}]
  set pins 0
  set height 0.0
  set faces_width 0.0
  foreach column $slot {
    if {$column eq ""} {
      continue
    }
    lassign [plan_column_size $roles $column] column_width column_height column_pins
    incr pins $column_pins
    set height [expr {max($height, $column_height)}]
    set faces_width [expr {$faces_width + $column_width}]
  }
  set across_columns [expr {0.5 * $height * [plan_tracks M6 $::env(MBP_M6_STRAP)]}]
  set width [expr {max(0.0, ($pins - $faces_width * $over - $across_columns) / $along)}]
  set width [expr {max($width, 2 * [plan_pin_halo])}]
  set width [plan_snap $width $site_width]
  # Cells in front of the pins share M4 with the pins' stubs, the one layer that reaches them.
  set density [expr {1.0 - ($pins / $height) / $across}]
  dict create pins $pins height $height width $width density $density
}

# Row-free halo on a pin face: the access vias, and the share of the face's part of the channel
# that the pins' stubs take from cells
proc plan_face_halo {channel face_pins} {
  set depth [expr {[dict get $channel width] * $face_pins / [dict get $channel pins]}]
  lassign [plan_site] site_width
  plan_snap [expr {[plan_pin_halo] + (1.0 - [dict get $channel density]) * $depth}] $site_width
}

# Keep-out area outside the macros: the halos on the pin faces and at the columns' feet
proc plan_keepout_area {roles slots} {
  set area 0.0
  foreach slot $slots {
    set channel [plan_channel $roles $slot]
    foreach column $slot {
      if {$column eq ""} {
        continue
      }
      lassign [plan_column_size $roles $column] column_width column_height column_pins
      set halo [plan_face_halo $channel $column_pins]
      set area [expr {$area + $halo * $column_height + [plan_end_halo] * ($column_width + $halo)}]
    }
  }
  return $area
}

proc plan_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      continue
    }
    set twin [plan_scan_twin $master]
    if {$twin ne ""} {
      set master $twin
    }
    set area [expr {$area + [plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
  }
  return $area
}

# Scan twin of a plain flop (DFFHQNx2 gets SDFHx2)
proc plan_scan_twin {master} {
  if {![regexp {^DFFHQN(x\d+)(_.*)$} [$master getName] -> drive suffix]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $::env(MBP_SCAN_CELL)$drive$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 904 "[$master getName] has no scan twin $::env(MBP_SCAN_CELL)$drive$suffix."
  }
  return $twin
}

proc plan_macro_area {roles} {
  set area 0.0
  dict for {role inst} $roles {
    set master [$inst getMaster]
    set area [expr {$area + [plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
  }
  return $area
}

# Core height and width at the target utilization of the row area
proc plan_outline {} {
  lassign [plan_roles] depth roles
  lassign [plan_site] site_width site_height
  # Heights step by two rows, so that the width stays on the site grid at 1.5:1.
  set step [expr {2 * $site_height}]
  set cells [plan_cell_area]
  set macros [plan_macro_area $roles]

  foreach stacked {0 1} {
    set slots [plan_slots $depth $stacked]
    set keepouts [plan_keepout_area $roles $slots]
    set core_area [expr {$cells / $::env(MBP_UTILIZATION) + $macros + $keepouts}]
    set height [expr {round(sqrt($core_area / $::env(MBP_ASPECT_RATIO)) / $step) * $step}]
    set widest 0.0
    set tallest 0.0
    foreach slot $slots {
      set widest [expr {max($widest, [dict get [plan_channel $roles $slot] width])}]
      foreach column $slot {
        if {$column ne ""} {
          set tallest [expr {max($tallest, [lindex [plan_column_size $roles $column] 1])}]
        }
      }
    }
    set two_tall [expr {2 * [plan_um [[[dict get $roles dep] getMaster] getHeight]]}]
    if {$stacked || $height <= $two_tall + $widest} {
      break
    }
  }
  if {$tallest >= $height} {
    utl::error FLW 905 "Columns of $tallest um do not fit a core $height um tall."
  }
  set width [expr {$height * $::env(MBP_ASPECT_RATIO)}]
  dict merge [plan_row_use $roles $slots $width $height] \
    [dict create depth $depth roles $roles slots $slots stacked $stacked width $width \
    height $height step $step]
}

# Row area of a core and the netlist's share of it: the core less the macros and their keep-outs
proc plan_row_use {roles slots width height} {
  set cells [plan_cell_area]
  set macros [plan_macro_area $roles]
  set keepouts [plan_keepout_area $roles $slots]
  set rows [expr {$width * $height - $macros - $keepouts}]
  dict create cells $cells macros $macros keepouts $keepouts rows $rows \
    utilization [expr {$cells / $rows}]
}

# Column x positions within the core width, the first flush with its west edge. The slack beyond
# what the channels need is shared out evenly between the channels.
proc plan_columns {plan} {
  set roles [dict get $plan roles]
  lassign [plan_site] site_width
  set needed 0.0
  set channels {}
  foreach slot [dict get $plan slots] {
    set channel [plan_channel $roles $slot]
    lappend channels $channel
    set needed [expr {$needed + [dict get $channel width]}]
    foreach column $slot {
      if {$column ne ""} {
        set needed [expr {$needed + [lindex [plan_column_size $roles $column] 0]}]
      }
    }
  }
  set slack [expr {[dict get $plan width] - $needed}]
  if {$slack < 0} {
    utl::error FLW 906 [format "The core is %.2f um wide and the columns and channels need %.2f um." \
      [dict get $plan width] $needed]
  }
  set share [expr {floor($slack / [llength $channels] / $site_width) * $site_width}]

  set columns {}
  set x 0.0
  set last [expr {[llength [dict get $plan slots]] - 1}]
  set index 0
  foreach slot [dict get $plan slots] channel $channels {
    lassign $slot west east
    set face $x
    if {$west ne ""} {
      lassign [plan_column_size $roles $west] west_width
      lappend columns [dict create roles $west orient MY x $x width $west_width]
      set face [expr {$x + $west_width}]
    }
    set x [expr {$face + [dict get $channel width] + $share}]
    dict set channel x $face
    dict set channel width [expr {$x - $face}]
    if {$east ne ""} {
      lassign [plan_column_size $roles $east] east_width
      lappend columns [dict create roles $east orient R0 x $x width $east_width]
      set x [expr {$x + $east_width}]
    } elseif {$index == $last} {
      dict set channel width [expr {[dict get $plan width] - $face}]
    }
    lappend placed_channels $channel
    incr index
  }
  list $columns $placed_channels $slack
}

# Plan of the floorplan as built, from the core of the database
proc plan_from_core {} {
  lassign [plan_roles] depth roles
  set core [[ord::get_db_block] getCoreArea]
  set width [plan_um [$core dx]]
  set height [plan_um [$core dy]]
  set slots [plan_slots $depth 0]
  set widest 0.0
  foreach slot $slots {
    set widest [expr {max($widest, [dict get [plan_channel $roles $slot] width])}]
  }
  set two_tall [expr {2 * [plan_um [[[dict get $roles dep] getMaster] getHeight]]}]
  set stacked [expr {$height > $two_tall + $widest}]
  if {$stacked} {
    set slots [plan_slots $depth 1]
  }
  dict create depth $depth roles $roles slots $slots stacked $stacked width $width \
    height $height x0 [plan_um [$core xMin]] y0 [plan_um [$core yMin]]
}

# Column tops sit on the M4 track grid just under the core's north edge, so that every pin lies on
# a track.
proc plan_column_top {plan} {
  set track [plan_um [[[ord::get_db_tech] findLayer M4] getPitch]]
  expr {floor(([dict get $plan y0] + [dict get $plan height]) / $track + 1e-9) * $track}
}
