# Spare cell islands on the pitch grid and beside the units, fixed before detailed placement

# The flow sources its hooks inside a procedure, so the state that the procedures below share is
# declared global.
global spare_kinds spare_clock spare_rows spare_rows_at spare_blocked spare_runs spare_x0 spare_y0 \
  spare_site spare_row spare_islands spare_list spare_tie_nets spare_dbu spare_pitch
set block [ord::get_db_block]
set db [ord::get_db]
set spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_pitch [expr {round($::env(MBP_SPARE_PITCH) * $spare_dbu)}]

# Cells of one island
set spare_kinds {
  inv   INVx1_ASAP7_75t_L   4
  buf   BUFx2_ASAP7_75t_L   2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  xor2  XOR2x1_ASAP7_75t_L  1
  sdfh  SDFHx1_ASAP7_75t_L  2
  icg   ICGx1_ASAP7_75t_L   1
  tiehi TIEHIx1_ASAP7_75t_L 1
  tielo TIELOx1_ASAP7_75t_L 1
}
foreach {kind name count} $spare_kinds {
  if {[$db findMaster $name] eq "NULL"} {
    utl::error FLW 940 "No cell $name for the spare islands."
  }
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 949 "The design has spare cells already, such as [$inst getName]."
  }
}

# Clock of the spare flops, before the tree
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 941 "No net on the core_clk port for the spare flops."
}
set spare_clock [$clock_port getNet]

# Rows on one site grid, indexed by their row number from the lowest
set site [[lindex [$block getRows] 0] getSite]
set spare_site [$site getWidth]
set spare_row [$site getHeight]
set spare_x0 [$core xMin]
set spare_y0 ""
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$spare_y0 eq "" || $y < $spare_y0} {
    set spare_y0 $y
  }
}
set spare_rows {}
set spare_rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box xMin] - $spare_x0) % $spare_site || ([$box yMin] - $spare_y0) % $spare_row} {
    utl::error FLW 942 "Row [$row getName] is off the site grid."
  }
  set number [expr {([$box yMin] - $spare_y0) / $spare_row}]
  dict lappend spare_rows_at $number [llength $spare_rows]
  lappend spare_rows [list [$box xMin] [$box xMax] $number $row]
}

# Fixed cells, macros with their halos and placement blockages, by row
set spare_blocked [dict create]
set spare_runs [dict create]
proc spare_block {x0 y0 x1 y1} {
  global spare_rows spare_rows_at spare_blocked spare_runs spare_y0 spare_row
  set first [expr {max(0, ($y0 - $spare_y0) / $spare_row)}]
  set last [expr {($y1 - $spare_y0 - 1) / $spare_row}]
  for {set number $first} {$number <= $last} {incr number} {
    if {![dict exists $spare_rows_at $number]} {
      continue
    }
    foreach index [dict get $spare_rows_at $number] {
      lassign [lindex $spare_rows $index] xmin xmax
      if {$x0 < $xmax && $x1 > $xmin} {
        dict lappend spare_blocked $index [list $x0 $x1]
        dict unset spare_runs $index
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    set side [expr {max([$halo xMin], [$halo xMax])}]
    spare_block [expr {[$box xMin] - $side}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + $side}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  spare_block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free runs of a row in sites from the grid origin, between its ends and what blocks it
proc spare_free {index} {
  global spare_rows spare_blocked spare_runs spare_x0 spare_site
  if {[dict exists $spare_runs $index]} {
    return [dict get $spare_runs $index]
  }
  lassign [lindex $spare_rows $index] xmin xmax
  set runs {}
  set from $xmin
  set spans {}
  if {[dict exists $spare_blocked $index]} {
    set spans [lsort -integer -index 0 [dict get $spare_blocked $index]]
  }
  foreach span $spans {
    lassign $span x0 x1
    if {$x0 > $from} {
      lappend runs [list $from [expr {min($x0, $xmax)}]]
    }
    set from [expr {max($from, $x1)}]
  }
  if {$from < $xmax} {
    lappend runs [list $from $xmax]
  }
  set sites {}
  foreach run $runs {
    lassign $run x0 x1
    set first [expr {($x0 - $spare_x0 + $spare_site - 1) / $spare_site}]
    set last [expr {($x1 - $spare_x0) / $spare_site}]
    if {$last > $first} {
      lappend sites [list $first $last]
    }
  }
  dict set spare_runs $index $sites
  return $sites
}

proc spare_intersect {left right} {
  set result {}
  foreach a $left {
    foreach b $right {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$low <= $high} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

# Packing: first fit by decreasing width into rows of at most this many sites. Each item is one
# cell, or a group that must stay together in its row.
proc spare_pack {items capacity} {
  set packed {}
  set used {}
  foreach item [lsort -integer -decreasing -index 0 $items] {
    set width [lindex $item 0]
    if {$width > $capacity} {
      utl::error FLW 943 "A spare group of $width sites is wider than rows of $capacity sites."
    }
    set placed 0
    for {set line 0} {$line < [llength $packed]} {incr line} {
      if {[lindex $used $line] + $width <= $capacity} {
        lset packed $line [concat [lindex $packed $line] [lindex $item 1]]
        lset used $line [expr {[lindex $used $line] + $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend packed [lindex $item 1]
      lappend used $width
    }
  }
  return [list $packed $used]
}

# Closest stack of rows, within a reach of the target, whose free runs take every packed row from
# one start site. Returns the lowest row number, the start site and the distance from the target.
proc spare_fit {used target_x target_y reach} {
  global spare_rows spare_rows_at spare_x0 spare_y0 spare_site spare_row
  set count [llength $used]
  set wide [tcl::mathfunc::max {*}$used]
  set start [expr {double($target_x - $spare_x0) / $spare_site - $wide / 2.0}]
  set low [expr {max(0, ($target_y - $reach - $spare_y0) / $spare_row)}]
  set high [expr {($target_y + $reach - $spare_y0) / $spare_row}]
  set best ""
  for {set number $low} {$number <= $high} {incr number} {
    set feasible {{-1000000000 1000000000}}
    for {set line 0} {$line < $count && [llength $feasible]} {incr line} {
      set starts {}
      if {[dict exists $spare_rows_at [expr {$number + $line}]]} {
        foreach index [dict get $spare_rows_at [expr {$number + $line}]] {
          foreach run [spare_free $index] {
            lassign $run first last
            if {$last - $first >= [lindex $used $line]} {
              lappend starts [list $first [expr {$last - [lindex $used $line]}]]
            }
          }
        }
      }
      set feasible [spare_intersect $feasible $starts]
    }
    set center_y [expr {$spare_y0 + $number * $spare_row + $count * $spare_row / 2.0}]
    foreach span $feasible {
      lassign $span first last
      set site [expr {max($first, min($last, round($start)))}]
      set distance [expr {hypot(($site - $start) * $spare_site, $center_y - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $number $site $distance]
      }
    }
  }
  return $best
}

# Width in sites of the free run nearest a point, in the rows at its height
proc spare_room {x y} {
  global spare_rows spare_rows_at spare_x0 spare_y0 spare_site spare_row
  set number [expr {($y - $spare_y0) / $spare_row}]
  set site [expr {($x - $spare_x0) / $spare_site}]
  set room 0
  set nearest ""
  if {[dict exists $spare_rows_at $number]} {
    foreach index [dict get $spare_rows_at $number] {
      foreach run [spare_free $index] {
        lassign $run first last
        set gap [expr {$site < $first ? $first - $site : ($site >= $last ? $site - $last + 1 : 0)}]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
          set room [expr {$last - $first}]
        }
      }
    }
  }
  return $room
}

# One island at the nearest legal place to a point; tied_to lists cells that go beside its tie-high
set spare_islands {}
set spare_list {}
set spare_tie_nets {}
proc spare_island {name target_x target_y tied_to unit} {
  global spare_kinds spare_clock spare_rows spare_rows_at spare_x0 spare_y0 spare_site spare_row \
    spare_islands spare_list spare_tie_nets spare_dbu spare_pitch
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Rows of at most 3 um, narrower where the region is
  set capacity [expr {int(3.0 * $spare_dbu / $spare_site)}]
  set room [spare_room $target_x $target_y]
  if {$room > 0} {
    set capacity [expr {min($capacity, $room)}]
  }
  set items {}
  foreach {kind master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set cells [list [list "spare_${name}_${kind}_$index" $master ""]]
      set width [expr {[$master getWidth] / $spare_site}]
      if {$kind eq "tiehi"} {
        foreach inst $tied_to {
          lappend cells [list [$inst getName] [$inst getMaster] $inst]
          incr width [expr {[[$inst getMaster] getWidth] / $spare_site}]
        }
      }
      lappend items [list $width $cells]
    }
  }
  lassign [spare_pack $items $capacity] packed used
  set fit [spare_fit $used $target_x $target_y $spare_pitch]
  if {$fit eq ""} {
    utl::error FLW 944 "No room for spare island $name within [expr {$spare_pitch / $spare_dbu}] um of its place."
  }
  lassign $fit number start distance

  set created {}
  for {set offset 0} {$offset < [llength $packed]} {incr offset} {
    set y [expr {$spare_y0 + ($number + $offset) * $spare_row}]
    set x [expr {$spare_x0 + $start * $spare_site}]
    foreach cell [lindex $packed $offset] {
      lassign $cell cell_name master inst
      if {$inst eq ""} {
        set inst [odb::dbInst_create $block $master $cell_name]
        lappend created $inst
      }
      foreach index [dict get $spare_rows_at [expr {$number + $offset}]] {
        lassign [lindex $spare_rows $index] xmin xmax - row
        if {$x >= $xmin && $x + [$master getWidth] <= $xmax} {
          $inst setOrient [$row getOrient]
        }
      }
      $inst setLocation $x $y
      # FIRM is the database's name for FIXED in DEF.
      $inst setPlacementStatus FIRM
      spare_block $x $y [expr {$x + [$master getWidth]}] [expr {$y + $spare_row}]
      set x [expr {$x + [$master getWidth]}]
    }
  }

  # Inputs on the tie net, the flops' clock on the tree's root net, outputs open. A don't-touch
  # cell or net refuses new connections, so the marks follow the wiring.
  set tie_net [odb::dbNet_create $block "spare_${name}_tie_low"]
  foreach inst $created {
    set master_name [[$inst getMaster] getName]
    if {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $tie_net
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match SDF* $master_name] && [$mterm getName] eq "CLK"} {
        $iterm connect $spare_clock
      } else {
        $iterm connect $tie_net
      }
    }
    # The tree builder must still reach the flops; they are marked once the tree stands.
    if {![string match SDF* $master_name]} {
      $inst setDoNotTouch 1
    }
    lappend spare_list [list $name $inst $unit]
  }
  $tie_net setDoNotTouch 1
  lappend spare_tie_nets $tie_net
  set wide [tcl::mathfunc::max {*}$used]
  set center_x [expr {$spare_x0 + ($start + $wide / 2.0) * $spare_site}]
  set center_y [expr {$spare_y0 + ($number + [llength $used] / 2.0) * $spare_row}]
  lappend spare_islands [list $name $center_x $center_y $unit]
  puts [format "Spare island %-14s at (%7.2f, %7.2f) um, %d rows of up to %d sites, %.2f um from its point" \
    $name [expr {$center_x / $spare_dbu}] [expr {$center_y / $spare_dbu}] [llength $used] $wide \
    [expr {$distance / $spare_dbu}]]
}

# Units by instance prefix, and the centre of each one's cells
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^((?:gen_[^.]*\.)?[^.]+)\.} [$inst getName] -> prefix]} {
    set box [$inst getBBox]
    dict lappend unit_cells $prefix [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# ECO level tie cells of REVISION, which stand beside the register block's tie-high cell
set eco_ties {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.gen_eco_level\[(\d+)\]\.u_tie\.gen_(?:low|high)\.u_cell$} [string map {\\ {}} [$inst getName]] -> level]} {
    lappend eco_ties [list $level $inst]
  }
}
set eco_ties [lmap entry [lsort -integer -index 0 $eco_ties] { lindex $entry 1 }]
if {[llength $eco_ties] != 4} {
  utl::error FLW 945 "Found [llength $eco_ties] ECO level tie cells, not 4."
}
foreach inst $eco_ties {
  if {[[$inst getMaster] getName] ni {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}} {
    utl::error FLW 946 "ECO level tie cell [$inst getName] is a [[$inst getMaster] getName]."
  }
}

# Unit islands
foreach {name prefix} $::env(MBP_SPARE_UNITS) {
  if {![dict exists $unit_cells $prefix]} {
    utl::error FLW 947 "No cells of unit $prefix for its spare island."
  }
  set points [dict get $unit_cells $prefix]
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
  set tied {}
  if {$prefix eq "u_regs"} {
    set tied $eco_ties
    puts "ECO level tie cells: 4, moved beside the tie-high cell of island $name"
  }
  spare_island $name $x $y $tied $prefix
}
foreach inst $eco_ties {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Regions: stacks of rows with the same ends. The band is the stack on the core's south edge.
set stacks [dict create]
foreach entry $spare_rows {
  lassign $entry xmin xmax number
  dict lappend stacks "$xmin $xmax" $number
}
set regions {}
dict for {ends numbers} $stacks {
  set numbers [lsort -integer $numbers]
  set first [lindex $numbers 0]
  set previous $first
  foreach number [concat [lrange $numbers 1 end] [list ""]] {
    if {$number eq "" || $number != $previous + 1} {
      lassign $ends xmin xmax
      lappend regions [list $xmin $xmax [expr {$spare_y0 + $first * $spare_row}] \
        [expr {$spare_y0 + ($previous + 1) * $spare_row}]]
      set first $number
    }
    set previous $number
  }
}
set band ""
foreach region $regions {
  lassign $region xmin xmax ymin ymax
  if {$ymin == [$core yMin] && $xmin == [$core xMin] && $xmax == [$core xMax]} {
    set band $region
  }
}
if {$band eq ""} {
  utl::error FLW 948 "No band of rows along the core's south edge."
}
lassign $band band_xmin band_xmax band_ymin band_ymax
set middle [expr {($band_ymin + $band_ymax) / 2}]

# Grid columns at the pitch, centred on a region's width; one column in a narrower region
proc spare_columns {xmin xmax} {
  global spare_pitch
  set count [expr {max(1, int(ceil(double($xmax - $xmin) / $spare_pitch)))}]
  set first [expr {$xmin + (($xmax - $xmin) - ($count - 1) * $spare_pitch) / 2}]
  set columns {}
  for {set column 0} {$column < $count} {incr column} {
    lappend columns [expr {$first + $column * $spare_pitch}]
  }
  return $columns
}

# Band islands on the middle line
set column 0
foreach x [spare_columns $band_xmin $band_xmax] {
  spare_island band_$column $x $middle {} ""
  incr column
}

# Channels and wide places north of the band, on the grid lines where they have rows. A region
# narrower than two island rows of 3 um is a channel.
set counters [dict create channel 0 wide 0]
foreach region [lsort -integer -index 0 [lsort -integer -index 2 $regions]] {
  lassign $region xmin xmax ymin ymax
  if {$ymax <= $band_ymax} {
    continue
  }
  set kind [expr {$xmax - $xmin >= 6 * $spare_dbu ? "wide" : "channel"}]
  set index [dict get $counters $kind]
  for {set line 1} {$middle + $line * $spare_pitch < [$core yMax]} {incr line} {
    set y [expr {$middle + $line * $spare_pitch}]
    if {$y < $ymin || $y >= $ymax} {
      continue
    }
    set columns [spare_columns $xmin $xmax]
    set column 0
    foreach x $columns {
      set name ${kind}_${index}_$line
      if {[llength $columns] > 1} {
        append name _$column
      }
      spare_island $name $x $y {} ""
      incr column
    }
    if {[dict get $counters $kind] == $index} {
      dict incr counters $kind
    }
  }
}

# Nearest unit of each grid island: the unit of the nearest cell that carries a unit's name
set named {}
dict for {prefix points} $unit_cells {
  foreach point $points {
    lappend named [list {*}$point $prefix]
  }
}
set nearest [dict create]
foreach island $spare_islands {
  lassign $island name x y unit
  if {$unit eq ""} {
    set least ""
    foreach point $named {
      lassign $point px py prefix
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$least eq "" || $distance < $least} {
        set least $distance
        set unit $prefix
      }
    }
  }
  dict set nearest $name $unit
}

# List of spares
set list_file [file join $::env(RESULTS_DIR) spares.txt]
set out [open $list_file w]
puts $out "# island instance master x_um y_um orient nearest_unit"
set area 0.0
foreach entry $spare_list {
  lassign $entry name inst
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %s %.3f %.3f %s %s" $name [$inst getName] [$master getName] \
    [expr {double($x) / $spare_dbu}] [expr {double($y) / $spare_dbu}] [$inst getOrient] [dict get $nearest $name]]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
}
close $out

# Reach: worst distance from a standard cell and from a row site to the nearest island
proc spare_reach {x y} {
  global spare_islands
  set least ""
  foreach island $spare_islands {
    set distance [expr {hypot([lindex $island 1] - $x, [lindex $island 2] - $y)}]
    if {$least eq "" || $distance < $least} {
      set least $distance
    }
  }
  return $least
}
# Global placement can leave a cell over a macro until legalization, so cells off the rows are
# counted apart.
set cell_area 0.0
set worst_cell {0 0 0}
set off_rows 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set on_row 0
  set number [expr {($y - $spare_y0) / $spare_row}]
  if {[dict exists $spare_rows_at $number]} {
    foreach index [dict get $spare_rows_at $number] {
      lassign [lindex $spare_rows $index] xmin xmax
      if {$x >= $xmin && $x < $xmax} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    incr off_rows
    continue
  }
  set distance [spare_reach $x $y]
  if {$distance > [lindex $worst_cell 0]} {
    set worst_cell [list $distance $x $y]
  }
}
# Row sites are sampled every ten sites and at both ends of each row.
set worst_site {0 0 0}
foreach entry $spare_rows {
  lassign $entry xmin xmax number
  set y [expr {$spare_y0 + $number * $spare_row + $spare_row / 2}]
  set samples {}
  for {set x [expr {$xmin + $spare_site / 2}]} {$x < $xmax} {incr x [expr {10 * $spare_site}]} {
    lappend samples $x
  }
  lappend samples [expr {$xmax - $spare_site / 2}]
  foreach x $samples {
    set distance [spare_reach $x $y]
    if {$distance > [lindex $worst_site 0]} {
      set worst_site [list $distance $x $y]
    }
  }
}

puts [format "Spare islands: %d, %d cells, %.2f um2 (%.2f%% of the standard-cell area), list in %s" \
  [llength $spare_islands] [llength $spare_list] $area [expr {100.0 * $area / $cell_area}] $list_file]
puts [format "Spare reach: worst standard cell %.1f um from an island, at (%.2f, %.2f) um; %d cells off the rows left out" \
  [expr {[lindex $worst_cell 0] / $spare_dbu}] [expr {[lindex $worst_cell 1] / double($spare_dbu)}] \
  [expr {[lindex $worst_cell 2] / double($spare_dbu)}] $off_rows]
puts [format "Spare reach: worst row site %.1f um from an island, at (%.2f, %.2f) um" \
  [expr {[lindex $worst_site 0] / $spare_dbu}] [expr {[lindex $worst_site 1] / double($spare_dbu)}] \
  [expr {[lindex $worst_site 2] / double($spare_dbu)}]]
