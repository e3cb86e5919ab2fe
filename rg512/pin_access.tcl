set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTER FILE PIN ACCESS
# The 128x64 register file's M4 supply rails start 48 nm inside its signal pins, so the M4 landing
# of a via dropped onto a pin reaches a rail. The router did so wherever the pins fell off its M5
# track phase, and left shorts and spacing faults on banks 0, 1 and 3 in the first route. M5 is
# blocked over a strip along the pin edge of each of these macros, inside and just outside it, so
# that every pin is reached along its own M4 track from the channel.
set tech [ord::get_db_tech]
set inside [expr {round(0.2 * $dbu)}]
set outside [expr {round(0.1 * $dbu)}]
set strips 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] - $inside}]
    set x1 [expr {[$box xMax] + $outside}]
  } else {
    set x0 [expr {[$box xMin] - $outside}]
    set x1 [expr {[$box xMin] + $inside}]
  }
  foreach layer {V4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 [$box yMin] $x1 [$box yMax]
  }
  incr strips
}
if {$strips != 8} {
  utl::error FLW 950 "Pin access: $strips register files found, 8 expected."
}
puts "Pin access: M5 blocked along the pins of $strips register files"
