set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region_box [lindex [[$block findRegion VDD_SW] getBoundaries] 0]

# GROUND ACROSS THE REGION EDGE
# pdngen cuts the VSS rails and straps of the two grids apart at the region's edge. Each pair that
# lines up across the cut is bridged on its own layer, so that VSS is one net in metal and no rail
# ends a few nanometres short of the next one.
set bridges 0
foreach layer_name {M1 M2 M7 M8 M9} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [dict create]
  foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      # A shape runs along its longer side, which on M1 is not the layer's preferred direction.
      if {[$box getDX] >= [$box getDY]} {
        dict lappend tracks "1 [$box yMin] [$box yMax]" [list [$box xMin] [$box xMax] $swire]
      } else {
        dict lappend tracks "0 [$box xMin] [$box xMax]" [list [$box yMin] [$box yMax] $swire]
      }
    }
  }
  dict for {track pieces} $tracks {
    lassign $track horizontal low high
    set pieces [lsort -integer -index 0 $pieces]
    for {set i 1} {$i < [llength $pieces]} {incr i} {
      lassign [lindex $pieces [expr {$i - 1}]] - end swire
      lassign [lindex $pieces $i] start
      if {$start > $end && $start - $end <= 5 * $dbu} {
        if {$horizontal} {
          odb::dbSBox_create $swire $layer $end $low $start $high STRIPE
        } else {
          odb::dbSBox_create $swire $layer $low $end $high $start STRIPE
        }
        incr bridges
      }
    }
  }
}
puts "Power: $bridges VSS bridges across the VDD_SW region edge"

# BUMP MAP
# Sites on the 50 um grid from the outline's site origin, each 16 um pad inside the rows' box and
# centred on an M9 strap. The site whose pad lies 4 um or more inside the VDD_SW region feeds
# VDD_SW. VDD and VSS share the others in a checkerboard whose VSS parity the outline's settings
# give; the map must leave VSS at least as many sites as VDD, since VSS returns the current of both
# supplies.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign $::env(BUMP_ORIGIN) origin_x origin_y
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set half [expr {$pad / 2.0}]
set region_x0 [expr {[$region_box xMin] / double($dbu)}]
set region_y0 [expr {[$region_box yMin] / double($dbu)}]
set region_x1 [expr {[$region_box xMax] / double($dbu)}]
set region_y1 [expr {[$region_box yMax] / double($dbu)}]
set sites {}
set counts [dict create VDD 0 VSS 0 VDD_SW 0]
for {set i 0} {$i < $::env(BUMP_COLUMNS)} {incr i} {
  for {set j 0} {$j < $::env(BUMP_ROWS)} {incr j} {
    set x [expr {$origin_x + $pitch * $i}]
    set y [expr {$origin_y + $pitch * $j}]
    if {$x - $half < $core_x0 || $y - $half < $core_y0 || $x + $half > $core_x1 || $y + $half > $core_y1} {
      utl::error FLW 950 "Bump site ($x, $y): its pad leaves the rows' box."
    }
    if {abs(fmod($x - 1.25, 6.25)) > 1e-6} {
      utl::error FLW 951 "Bump site ($x, $y) is off the M9 strap phase of 1.25 um plus multiples of 6.25 um."
    }
    if {$x + $half <= $region_x1 && $y + $half <= $region_y1} {
      if {$x - $half < $region_x0 + 4.0 || $y - $half < $region_y0 + 4.0 ||
          $x + $half > $region_x1 - 4.0 || $y + $half > $region_y1 - 4.0} {
        utl::error FLW 952 "The VDD_SW pad at ($x, $y) is not 4 um inside its region."
      }
      set net VDD_SW
    } elseif {$x - $half < $region_x1 && $y - $half < $region_y1} {
      utl::error FLW 953 "The pad at ($x, $y) straddles the VDD_SW region's edge."
    } elseif {($i + $j) % 2 == $::env(BUMP_VSS_PARITY)} {
      set net VSS
    } else {
      set net VDD
    }
    dict incr counts $net
    lappend sites [list $net $x $y]
  }
}

# The map stops the floorplan unless it has the planned sites, VSS on at least as many as VDD, and
# both nets over each macro group.
set expected [expr {$::env(BUMP_COLUMNS) * $::env(BUMP_ROWS)}]
if {[llength $sites] != $expected || [dict get $counts VDD_SW] != 1} {
  utl::error FLW 954 "Bump map: [llength $sites] sites and [dict get $counts VDD_SW] on VDD_SW, not $expected and 1."
}
if {[dict get $counts VSS] < [dict get $counts VDD]} {
  utl::error FLW 955 "Bump map: VSS has [dict get $counts VSS] sites and VDD [dict get $counts VDD]."
}
set groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank([0-3])[./]} [$inst getName] -> bank]} {
    set box [$inst getBBox]
    set group [expr {$bank / 2}]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $groups $group]} {
      lassign [dict get $groups $group] x0 y0 x1 y1
      set bounds [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set groups $group $bounds
  }
}
if {[dict size $groups] != 2} {
  utl::error FLW 956 "Bump map: [dict size $groups] macro groups found, not two."
}
dict for {group bounds} $groups {
  lassign $bounds x0 y0 x1 y1
  set over {}
  foreach site $sites {
    lassign $site net x y
    if {$x * $dbu >= $x0 && $x * $dbu <= $x1 && $y * $dbu >= $y0 && $y * $dbu <= $y1} {
      lappend over $net
    }
  }
  if {"VDD" ni $over || "VSS" ni $over} {
    utl::error FLW 957 "Bump map: the sites over macro group $group carry [lsort -unique $over], not both VDD and VSS."
  }
  puts [format "Bump map: group %d (%.1f to %.1f um) under %s" $group [expr {$x0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [lsort $over]]
}
puts [format "Bump map: %d sites, VDD %d, VSS %d, VDD_SW %d" [llength $sites] [dict get $counts VDD] \
  [dict get $counts VSS] [dict get $counts VDD_SW]]

# Feed points lie on the pad's own M9 straps, found in the grid, at the pad's centre line and 6 um
# above and below it.
set m9 [[ord::get_db_tech] findLayer M9]
set stream [open $::env(RESULTS_DIR)/bumps.csv w]
puts $stream "# Generated by rg512/bumps.tcl: bump sites (16 um pads) and their feed points on M9"
puts $stream "net,site_x,site_y,layer,x,y"
foreach site $sites {
  lassign $site net x y
  set points 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      set strap [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$strap < $x - $half + 0.5 || $strap > $x + $half - 0.5} {
        continue
      }
      foreach dy {-6.0 0.0 6.0} {
        set feed [expr {$y + $dy}]
        if {$feed * $dbu >= [$box yMin] && $feed * $dbu <= [$box yMax]} {
          puts $stream [format "%s,%.3f,%.3f,M9,%.3f,%.3f" $net $x $y $strap $feed]
          incr points
        }
      }
    }
  }
  if {$points == 0} {
    utl::error FLW 958 "Bump $net at ($x, $y) has no M9 strap of its net under its pad"
  }
  puts [format "Bump %-6s at (%6.1f, %6.1f) with %d feed points" $net $x $y $points]
}
close $stream

source [file join [file dirname [info script]] pin_access.tcl]
