set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE GROUP
# One group is a single row of cells, inputs on the group's ties and outputs left open. The flop is
# the kind the design uses most, and takes its domain's clock here so that the tree hangs it on an
# ungated leaf. Its scan input and enable are wired by the chain stitching.
set group_cells {
  inv0 INVx1_ASAP7_75t_R   inv1 INVx1_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R  nor1 NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R
  xor XOR2x2_ASAP7_75t_R   buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_L  tiehi TIEHIx1_ASAP7_75t_R  tielo TIELOx1_ASAP7_75t_R
}
# NAND and AOI inputs sit high and the rest low, which shares the loads between the two ties.
set tie_of_kind {inv0 tielo inv1 tielo nand0 tiehi nand1 tiehi nor0 tielo nor1 tielo aoi22 tiehi oai22 tielo
  xor tielo buf tielo}
set clamp_cells {clamp AND2x2_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R}

set pitch [expr {[info exists ::env(SPARE_PITCH)] ? double($::env(SPARE_PITCH)) : 14.0}]
set edge_band 3.0
set spare_clamps 4

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc cells_width {cells} {
  set width 0
  foreach {kind master} $cells {
    set width [expr {$width + [[[ord::get_db] findMaster $master] getWidth]}]
  }
  return $width
}

# KEEP-OUTS
# Macro halos, blockages and a band along the outline where the pins are reached. A channel that
# holds more logic than it has room for is named in the outline's settings by the macros on its
# two sides, and its grid points move out of it.
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
proc grown {box margin} {
  set grow [dbu $margin]
  return [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] \
    [expr {[$box yMax] + $grow}]]
}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [grown [$inst getBBox] $halo]
  }
}
foreach blockage [$block getBlockages] {
  lappend keepouts [grown [$blockage getBBox] $edge_band]
}
if {[info exists ::env(SPARE_CLOSED_CHANNEL)] && $::env(SPARE_CLOSED_CHANNEL) ne ""} {
  lassign $::env(SPARE_CLOSED_CHANNEL) west_macro east_macro
  set channel_west [[[$block findInst $west_macro] getBBox] xMax]
  set channel_box [[$block findInst $east_macro] getBBox]
  lappend keepouts [list $channel_west 0 [$channel_box xMin] [$channel_box yMax]]
}
set die [$block getDieArea]
set band [dbu $edge_band]
lappend keepouts [list [$die xMin] [$die yMin] [expr {[$die xMin] + $band}] [$die yMax]]
lappend keepouts [list [expr {[$die xMax] - $band}] [$die yMin] [$die xMax] [$die yMax]]
lappend keepouts [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]]
lappend keepouts [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]]

# FREE SPANS OF EACH ROW
# A span is what is left of a row piece after the keep-outs and the cells already placed there.
proc subtract {spans low high} {
  set left {}
  foreach span $spans {
    lassign $span a b
    if {$high <= $a || $low >= $b} {
      lappend left $span
      continue
    }
    if {$low > $a} { lappend left [list $a $low] }
    if {$high < $b} { lappend left [list $high $b] }
  }
  return $left
}

set region_box [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box yMax] > $y0 && [$box yMin] < $y1} {
      set spans [subtract $spans $x0 $x1]
    }
  }
  set switched [expr {[$box xMax] <= [$region_box xMax] && [$box yMax] <= [$region_box yMax]}]
  lappend rows [list $row $spans $switched]
}
set rows_at [dict create]
for {set i 0} {$i < [llength $rows]} {incr i} {
  dict lappend rows_at [[[lindex $rows $i 0] getBBox] yMin] $i
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} {
    continue
  }
  foreach i [dict get $rows_at [$box yMin]] {
    set row_box [[lindex $rows $i 0] getBBox]
    if {[$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
      lset rows $i 1 [subtract [lindex $rows $i 1] [$box xMin] [$box xMax]]
    }
  }
}

# Nearest free place of a given width to a point, in rows of the wanted domain. A site is left
# free on either side, so that the group keeps the rows' pin access, and a moved group keeps its
# distance from the others, so that points moved out of one channel do not bunch at its mouth.
set min_spacing 6.0
set centers {}
proc crowded {x y} {
  global centers min_spacing
  foreach center $centers {
    lassign $center cx cy
    if {hypot($cx - $x, $cy - $y) < [dbu $min_spacing]} {
      return 1
    }
  }
  return 0
}

proc nearest_place {x y width switched} {
  global rows
  set site [[[lindex $rows 0 0] getSite] getWidth]
  set best {}
  set best_distance 1e30
  for {set i 0} {$i < [llength $rows]} {incr i} {
    lassign [lindex $rows $i] row spans row_switched
    if {$row_switched != $switched} {
      continue
    }
    set row_box [$row getBBox]
    set dy [expr {([$row_box yMin] + [$row_box yMax]) / 2.0 - $y}]
    if {abs($dy) >= $best_distance} {
      continue
    }
    foreach span $spans {
      lassign $span a b
      set low [expr {$a + $site}]
      set high [expr {$b - $site - $width}]
      if {$high < $low} {
        continue
      }
      set left [expr {min(max($x - $width / 2.0, $low), $high)}]
      set left [expr {[$row_box xMin] + int(ceil(($left - [$row_box xMin]) / double($site))) * $site}]
      if {$left > $high} {
        set left [expr {$left - $site}]
      }
      if {$left < $low} {
        continue
      }
      set distance [expr {hypot($left + $width / 2.0 - $x, $dy)}]
      if {$distance < $best_distance && ![crowded [expr {$left + $width / 2.0}] [expr {$y + $dy}]]} {
        set best_distance $distance
        set best [list $i $left]
      }
    }
  }
  return $best
}

proc take_place {index left width} {
  global rows centers
  set row_box [[lindex $rows $index 0] getBBox]
  lappend centers [list [expr {$left + $width / 2.0}] [expr {([$row_box yMin] + [$row_box yMax]) / 2.0}]]
  set site [[[lindex $rows 0 0] getSite] getWidth]
  lset rows $index 1 [subtract [lindex $rows $index 1] [expr {$left - $site}] [expr {$left + $width + $site}]]
}

# PLACING A GROUP
set switched_group [$block findGroup VDD_SW]
set switched_clock [[[$block findInst u_power.u_domain_clock_gate.u_icg] findITerm GCLK] getNet]
set core_clock [[$block findBTerm core_clk] getNet]
set scan_enable [$block findNet scan_en]
if {$switched_clock eq "NULL" || $core_clock eq "NULL" || $scan_enable eq "NULL"} {
  utl::error FLW 910 "Spares: the core clock, the domain clock or scan_en has no net."
}

proc place_cells {prefix cells index left switched} {
  global rows switched_group
  set block [ord::get_db_block]
  set row [lindex $rows $index 0]
  set x $left
  set placed [dict create]
  foreach {kind master_name} $cells {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    if {$switched} {
      $switched_group addInst $inst
    }
    set x [expr {$x + [$master getWidth]}]
    dict set placed $kind $inst
  }
  return $placed
}

proc tie_net {tie} {
  set output [$tie findITerm [expr {[string match TIEHI* [[$tie getMaster] getName]] ? "H" : "L"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$tie getName]_net"]
    $output connect $net
  }
  return $net
}

proc tie_inputs {inst tie} {
  set net [tie_net $tie]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    }
  }
}

set stream [open $::env(RESULTS_DIR)/spares.csv w]
puts $stream "# Generated by flow/spares.tcl: spare cells as placed, with their group, domain and place in um"
puts $stream "group,instance,master,x,y,orient,domain"
proc record {stream number placed switched} {
  dict for {kind inst} $placed {
    lassign [$inst getLocation] x y
    puts $stream [format "%d,%s,%s,%.3f,%.3f,%s,%s" $number [$inst getName] [[$inst getMaster] getName] \
      [um $x] [um $y] [$inst getOrient] [expr {$switched ? "VDD_SW" : "VDD"}]]
  }
}

# GRID
# Points of the grid that fall on a macro are dropped, or with SPARE_MACRO_POINTS set to move, take
# the nearest free place beside it where that lies within the pitch. The others take the nearest free place in rows of their own
# domain, so that a point on a channel or halo moves rather than being lost.
set solid {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend solid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend solid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set width [cells_width $group_cells]
set number 0
set moved 0
set dropped 0
set max_shift 0.0
set area 0.0
set counts [dict create VDD 0 VDD_SW 0]
set macro_points [expr {[info exists ::env(SPARE_MACRO_POINTS)] ? $::env(SPARE_MACRO_POINTS) : "drop"}]

proc place_spare_group {gx gy {reach ""}} {
  global rows region_box width number moved max_shift area counts stream group_cells tie_of_kind \
    switched_clock core_clock scan_enable
  set switched [expr {[dbu $gx] < [$region_box xMax] && [dbu $gy] < [$region_box yMax]}]
  set place [nearest_place [dbu $gx] [dbu $gy] $width $switched]
  if {$place eq ""} {
    utl::error FLW 911 "Spares: no free place for the group at ($gx, $gy) um."
  }
  lassign $place index left
  if {$reach ne ""} {
    set row_box [[lindex $rows $index 0] getBBox]
    if {hypot([um $left] + [um $width] / 2 - $gx, [um [$row_box yMin]] + 0.135 - $gy) > $reach} {
      return 0
    }
  }
  take_place $index $left $width
  incr number
  set prefix [format "spare_%03d" $number]
  set placed [place_cells $prefix $group_cells $index $left $switched]
  set row_box [[lindex $rows $index 0] getBBox]
  set shift [expr {hypot([um $left] + [um $width] / 2 - $gx, [um [$row_box yMin]] + 0.135 - $gy)}]
  set max_shift [expr {max($max_shift, $shift)}]
  if {$shift > 2.0} {
    incr moved
    puts [format "Spares: group %d moved %.1f um from the grid point (%.1f, %.1f)" $number $shift $gx $gy]
  }

  dict for {kind tie} $tie_of_kind {
    tie_inputs [dict get $placed $kind] [dict get $placed $tie]
  }
  set flop [dict get $placed flop]
  [$flop findITerm D] connect [tie_net [dict get $placed tielo]]
  [$flop findITerm CLK] connect [expr {$switched ? $switched_clock : $core_clock}]
  [$flop findITerm SE] connect $scan_enable
  dict for {kind inst} $placed {
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  dict incr counts [expr {$switched ? "VDD_SW" : "VDD"}]
  record $stream $number $placed $switched
  return 1
}

# CHANNEL POINTS
# With SPARE_CHANNEL_POINTS set, each gap of 3 to 20 um between two macros that face each other
# takes points along its middle line at the grid pitch, ahead of the grid, so that the logic of
# the channels and corridors between macro columns has its own groups. A grid point that then
# finds no free place within the pitch, in a channel that these groups already fill, is dropped.
set channel_points 0
set grid_reach ""
set crowded_out 0
if {[info exists ::env(SPARE_CHANNEL_POINTS)] && $::env(SPARE_CHANNEL_POINTS)} {
  set grid_reach $pitch
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set gaps {}
  foreach a $macros {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $macros {
      lassign $b bx0 by0 bx1 by1
      set low [expr {max($ay0, $by0)}]
      set high [expr {min($ay1, $by1)}]
      if {$bx0 - $ax1 >= 3.0 && $bx0 - $ax1 <= 20.0 && $high - $low >= 3.0} {
        lappend gaps [list [expr {($ax1 + $bx0) / 2}] $low [expr {($ax1 + $bx0) / 2}] $high]
      }
      set low [expr {max($ax0, $bx0)}]
      set high [expr {min($ax1, $bx1)}]
      if {$by0 - $ay1 >= 3.0 && $by0 - $ay1 <= 20.0 && $high - $low >= 3.0} {
        lappend gaps [list $low [expr {($ay1 + $by0) / 2}] $high [expr {($ay1 + $by0) / 2}]]
      }
    }
  }
  foreach gap [lsort -unique $gaps] {
    lassign $gap x0 y0 x1 y1
    set length [expr {max($x1 - $x0, $y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $pitch)))}]
    for {set k 0} {$k < $count} {incr k} {
      set t [expr {($k + 0.5) / $count}]
      place_spare_group [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]
      incr channel_points
    }
  }
}

# REGION GRID
# With SPARE_REGION_GRID set, the VDD_SW region takes a grid of its own, centred in its box at no
# more than the pitch, and the main grid leaves it, so that its corners are as well served as the
# middle of the block.
set region_grid [expr {[info exists ::env(SPARE_REGION_GRID)] && $::env(SPARE_REGION_GRID)}]
if {$region_grid} {
  set region_x0 [um [$region_box xMin]]
  set region_y0 [um [$region_box yMin]]
  set region_width [expr {[um [$region_box xMax]] - $region_x0}]
  set region_height [expr {[um [$region_box yMax]] - $region_y0}]
  set columns [expr {int(ceil($region_width / $pitch))}]
  set rows_in_region [expr {int(ceil($region_height / $pitch))}]
  for {set j 0} {$j < $rows_in_region} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      place_spare_group [expr {$region_x0 + ($i + 0.5) * $region_width / $columns}] \
        [expr {$region_y0 + ($j + 0.5) * $region_height / $rows_in_region}]
    }
  }
}

for {set gy [expr {$pitch / 2}]} {$gy < [um [$die yMax]]} {set gy [expr {$gy + $pitch}]} {
  for {set gx [expr {$pitch / 2}]} {$gx < [um [$die xMax]]} {set gx [expr {$gx + $pitch}]} {
    if {$region_grid && [dbu $gx] < [$region_box xMax] && [dbu $gy] < [$region_box yMax]} {
      continue
    }
    set on_macro 0
    foreach box $solid {
      lassign $box x0 y0 x1 y1
      if {[dbu $gx] >= $x0 && [dbu $gx] <= $x1 && [dbu $gy] >= $y0 && [dbu $gy] <= $y1} {
        set on_macro 1
      }
    }
    if {$on_macro} {
      if {$macro_points ne "move" || ![place_spare_group $gx $gy $pitch]} {
        incr dropped
      }
      continue
    }
    if {![place_spare_group $gx $gy $grid_reach]} {
      incr crowded_out
    }
  }
}

# SPARE CLAMPS
# A few AND2x2 clamps in the band outside the VDD_SW region, enable on a net of the clamp enable and
# data tied low, for a signal that a later fix takes out of the domain. The enable is the clamps'
# pin with the fewest distinct nets, and each spare takes the net that serves the most clamps.
set enable_nets [dict create]
foreach pin {A B} {
  dict set enable_nets $pin [dict create]
}
foreach inst [$block getInsts] {
  if {[string match AND2x2* [[$inst getMaster] getName]] && [string match u_power.u_clamp_* [$inst getName]]} {
    foreach pin {A B} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set enable_nets $pin [$net getName] [expr {[dict exists $enable_nets $pin [$net getName]] ? \
          [dict get $enable_nets $pin [$net getName]] + 1 : 1}]
      }
    }
  }
}
set enable_pin [expr {[dict size [dict get $enable_nets B]] <= [dict size [dict get $enable_nets A]] ? "B" : "A"}]
set data_pin [expr {$enable_pin eq "B" ? "A" : "B"}]
set enable_net ""
set most 0
dict for {name count} [dict get $enable_nets $enable_pin] {
  if {$count > $most} {
    set most $count
    set enable_net $name
  }
}
if {$enable_net eq ""} {
  utl::error FLW 912 "Spares: no isolation clamp of the power controller was found."
}
set region_east [um [$region_box xMax]]
set region_north [um [$region_box yMax]]
set targets [list [list [expr {$region_east + 3.0}] 10.0] [list [expr {$region_east + 3.0}] 28.0] \
  [list 10.0 [expr {$region_north + 2.0}]] [list 28.0 [expr {$region_north + 2.0}]]]
set clamp_width [cells_width $clamp_cells]
foreach target [lrange $targets 0 [expr {$spare_clamps - 1}]] {
  lassign $target gx gy
  set place [nearest_place [dbu $gx] [dbu $gy] $clamp_width 0]
  if {$place eq ""} {
    utl::error FLW 913 "Spares: no free place for a spare clamp near ($gx, $gy) um."
  }
  lassign $place index left
  take_place $index $left $clamp_width
  incr number
  set prefix [format "spare_%03d" $number]
  set placed [place_cells $prefix $clamp_cells $index $left 0]
  set clamp [dict get $placed clamp]
  [$clamp findITerm $enable_pin] connect [$block findNet $enable_net]
  [$clamp findITerm $data_pin] connect [tie_net [dict get $placed tielo]]
  dict for {kind inst} $placed {
    set area [expr {$area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  record $stream $number $placed 0
}
close $stream

# Tie nets keep their single driver: repair must not buffer or split them.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

puts [format "Spares: %d groups (%d in VDD_SW, %d moved over 2 um, at most %.1f um), %d grid points on macros, %d spare clamps on %s/%s from %s" \
  [expr {[dict get $counts VDD] + [dict get $counts VDD_SW]}] [dict get $counts VDD_SW] $moved $max_shift $dropped \
  $spare_clamps AND2x2 $enable_pin $enable_net]
if {$channel_points} {
  puts "Spares: $channel_points groups on channel points, $crowded_out grid points with no free place within the pitch"
}
puts [format "Spares: %.1f um2 of cells" $area]
