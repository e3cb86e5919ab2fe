set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NOTCH
# The floorplan blocks the notch on every layer, flush with the L outline, which sign-off also
# holds every wire clear of. The link pins on the notch's two edges touch that obstruction, which
# the router counts as spacing faults that no wire can mend. So on each layer a strip of 0.2 um
# along both notch edges is blocked only between that layer's pins, with 0.1 um of room beside
# each pin, and the rest of the notch stays blocked.
# A window lets a via land beside its pin as close to the edge as the layer below or above
# allows. A VIA45 on the last M4 track under the horizontal edge put its M5 pad 0.061 um from the
# notch, inside the 0.072 um that sign-off holds to it. So on a pin layer without pins on an edge,
# the strip along that edge reaches 0.012 um into the L, which keeps its last track short of the
# edge by the via pad's overhang of the wire.
# The router keeps only a narrow shape's spacing from the strip, and on R7 a VIA45 on the wire
# that ran along the vertical edge from link 0's pin put its M4 pad 0.035 um from the notch. So
# on a layer with pins on an edge, the strip between the windows reaches 0.048 um into the L.
set setback [expr {round(0.2 * $dbu)}]
set room [expr {round(0.1 * $dbu)}]
set inset [expr {round(0.012 * $dbu)}]
set pin_inset [expr {round(0.048 * $dbu)}]

# Pieces of the span low to high that lie outside the windows, each a {low high} pair.
proc outside_windows {low high windows} {
  set pieces {}
  foreach window [lsort -integer -index 0 $windows] {
    lassign $window start end
    if {$start > $low} {
      lappend pieces [list $low [expr {min($start, $high)}]]
    }
    set low [expr {max($low, $end)}]
  }
  if {$low < $high} {
    lappend pieces [list $low $high]
  }
  return $pieces
}

# Layers that carry any of the block's pins.
proc pin_layer {layer} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin [$bpin getBoxes] {
        if {[$pin getTechLayer] eq $layer} {
          return 1
        }
      }
    }
  }
  return 0
}

set rebuilt 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set vertical_edge {}
  set horizontal_edge {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin [$bpin getBoxes] {
        if {[$pin getTechLayer] ne $layer} {
          continue
        }
        if {[$pin xMax] == $x0 && [$pin yMin] >= $y0} {
          lappend vertical_edge [list [expr {[$pin yMin] - $room}] [expr {[$pin yMax] + $room}]]
        } elseif {[$pin yMax] == $y0 && [$pin xMin] >= $x0} {
          lappend horizontal_edge [list [expr {[$pin xMin] - $room}] [expr {[$pin xMax] + $room}]]
        }
      }
    }
  }
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $layer [expr {$x0 + $setback}] [expr {$y0 + $setback}] $x1 $y1
  set left [expr {$x0 - ([llength $vertical_edge] ? $pin_inset : ([pin_layer $layer] ? $inset : 0))}]
  foreach piece [outside_windows $y0 $y1 $vertical_edge] {
    odb::dbObstruction_create $block $layer $left [lindex $piece 0] [expr {$x0 + $setback}] [lindex $piece 1]
  }
  set bottom [expr {$y0 - ([llength $horizontal_edge] ? $pin_inset : ([pin_layer $layer] ? $inset : 0))}]
  foreach piece [outside_windows [expr {$x0 + $setback}] $x1 $horizontal_edge] {
    odb::dbObstruction_create $block $layer [lindex $piece 0] $bottom [lindex $piece 1] [expr {$y0 + $setback}]
  }
  incr rebuilt
}
puts "Route: notch obstructions of $rebuilt layers opened only at their edge pins"

# ROUTING RESERVE
# Global routing keeps 20 % of every layer's tracks for detailed routing, not the platform's 25 %.
# At 25 % some ten to thirty gcell edges, at the macros' pin edges and in the link band, came out
# one track over, and every detailed route of them closed without a violation.
set_global_routing_layer_adjustment M2-M7 0.20

source [file join [file dirname [file normalize [info script]]] region_legalize.tcl]
