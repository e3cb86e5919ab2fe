set block [ord::get_db_block]
set pin_length 0.192

# SUPPLY STRAPS AT THE EDGES
# The straps of the grid reach the die edge, so a pin beside one breaks the end-of-line spacing.
# Each vertical layer's strap pair spans low to high in every period, and slots keep 0.12 um clear.
set ::strap_spans {M5 {0.24 0.552 5.4} M7 {2.128 2.672 5.4}}

proc clear_of_straps {position layer} {
  if {![dict exists $::strap_spans $layer]} {
    return 1
  }
  lassign [dict get $::strap_spans $layer] low high period
  set phase [expr {fmod($position, $period)}]
  return [expr {$phase < $low - 0.12 || $phase > $high + 0.12}]
}

# Slots on every second track of two layers along one edge, from low to high
proc edge_slots {low high layers} {
  set slots {}
  foreach {layer offset pitch} $layers {
    set k [expr {int(ceil(($low - $offset) / (2 * $pitch)))}]
    for {set position [expr {$offset + 2 * $k * $pitch}]} {$position <= $high} \
        {set position [expr {$position + 2 * $pitch}]} {
      if {[clear_of_straps $position $layer]} {
        lappend slots [list $position $layer]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# Ports whose names match, in bit order within each bus
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Pins spread evenly over a run of slots; side is the edge that the pin shape reaches in from.
proc place_group {names slots side edge length} {
  set count [llength $names]
  if {$count > [llength $slots]} {
    utl::error FLW 946 "[llength $slots] slots cannot hold $count pins on the $side edge."
  }
  set step [expr {double([llength $slots]) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int(($i + 0.5) * $step)}]] position layer
    set width [expr {$layer eq "M4" || $layer eq "M5" ? 0.024 : 0.032}]
    switch $side {
      west  { set location [list [expr {$edge + $length / 2}] $position]; set size [list $length $width] }
      south { set location [list $position [expr {$edge + $length / 2}]]; set size [list $width $length] }
      north { set location [list $position [expr {$edge - $length / 2}]]; set size [list $width $length] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size
  }
}

set horizontal_layers {M4 0.012 0.048 M6 0.016 0.064}
set vertical_layers {M5 0.012 0.048 M7 0.016 0.064}
set die_width [dict get $::floorplan die_width]
set die_height [dict get $::floorplan die_height]

# LANES
# West edge, south part: lanes 4 to 7 take the slots just below the top of the switched region,
# lane 7 lowest, and lanes 0 to 3 the slots above it, so that no lane's wires pass over the other
# domain's rows. The crossbar lies east of them.
set switched_pins {}
set other_pins {}
foreach lane {7 6 5 4 3 2 1 0} {
  set names [concat [ports_matching "^lane${lane}_(valid|ready)$"] [ports_matching "^lane${lane}_data\\\["]]
  if {$lane >= 4} {
    lappend switched_pins {*}$names
  } else {
    lappend other_pins {*}$names
  }
}
set slots [edge_slots 1.0 [expr {$die_height - 1.0}] $horizontal_layers]
set split 0
while {[lindex $slots $split 0] < [dict get $::floorplan region_height]} {
  incr split
}
set first [expr {max(0, $split - [llength $switched_pins])}]
set lane_pins [concat $switched_pins $other_pins]
set slots [lrange $slots $first [expr {$first + [llength $lane_pins] - 1}]]
place_group $lane_pins $slots west 0.0 $pin_length
puts [format "Pins: %d lane pins on the west edge from %.1f to %.1f um" [llength $lane_pins] \
  [lindex $slots 0 0] [lindex $slots end 0]]

# CREDIT LINKS
# North edge, east part: links 0 to 7 from west to east, each on its own stretch, from the middle
# of the edge to its east end. The threshold unit and the sequencer sit in the band below them.
set low [expr {$die_width / 2}]
set span [expr {($die_width - 1.0 - $low) / 8}]
foreach link {0 1 2 3 4 5 6 7} {
  set start [expr {$low + $link * $span}]
  set names [concat [ports_matching "^link${link}_(valid|last|credit)$"] [ports_matching "^link${link}_data\\\["]]
  place_group $names [edge_slots [expr {$start + 0.5}] [expr {$start + $span - 0.5}] $vertical_layers] north \
    $die_height $pin_length
}
puts [format "Pins: links on the north edge from %.1f to %.1f um, %.1f um each" $low [expr {$low + 8 * $span}] $span]

# REGISTER PORT, CLOCKS, RESETS, SCAN AND POWER HANDSHAKE
# South edge, between the two macro groups, which also puts the clock roots under the middle of
# the block.
set low [expr {[dict get $::floorplan west_group] + [dict get $::floorplan group_width] + 2.0}]
set high [expr {[dict get $::floorplan east_group] - 2.0}]
set names [concat {reg_clk reg_rst_n csr_req csr_write csr_ack csr_error} \
  [ports_matching {^csr_addr\[}] [ports_matching {^csr_wdata\[}] [ports_matching {^csr_rdata\[}] \
  {core_clk core_rst_n sw_off_req sw_off_ack test_mode scan_en} \
  [ports_matching {^scan_in\[}] [ports_matching {^scan_out\[}]]
place_group $names [edge_slots $low $high $vertical_layers] south 0.0 $pin_length
puts [format "Pins: register port, clocks, resets, scan and power handshake on the south edge from %.1f to %.1f um" $low $high]

set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
    incr placed
  }
}
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 947 "Pins: $placed of [llength [$block getBTerms]] ports placed."
}
puts "Pins: $placed of [llength [$block getBTerms]] ports placed"
