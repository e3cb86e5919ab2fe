# TIMING AT THE SLOW CORNER
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
puts [format "wns %.1f ps" [sta::worst_slack -max]]
puts [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts [format "hold_wns %.1f ps" [sta::worst_slack -min]]
puts "setup_violations [sta::endpoint_violation_count max]"
puts "hold_violations [sta::endpoint_violation_count min]"

# UTILIZATION OF THE L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set l_area [expr {$l_area + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
}
set points [[$block getDieAreaPolygon] getPoints]
set polygon_area 0.0
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] x1 y1
  lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x2 y2
  set polygon_area [expr {$polygon_area + (double($x1) * $y2 - double($x2) * $y1) / 2}]
}
set polygon_area [expr {abs($polygon_area) / ($dbu * $dbu)}]
puts [format "die_area %.0f um2 (L), rows %.0f um2, cells %.0f um2, macros %.0f um2" \
  $polygon_area $l_area $cell_area $macro_area]
puts [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $polygon_area}]]

source [file join $::env(FLOW_DIR) ir_early.tcl]
