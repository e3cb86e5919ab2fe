set block [ord::get_db_block]
set region_box [lindex [[$block findRegion VDD_SW] getBoundaries] 0]
set switched_net [$block findNet VDD_SW]
set power_net [$block findNet VDD]
global_connect

# FILL IN THE SWITCHED REGION
# Fill and decap cells took VDD from the global connections; those in the VDD_SW region sit on
# its rails and move to VDD_SW.
set filled 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax] &&
      [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]} {
    [$inst findITerm VDD] connect $switched_net
    incr filled
  }
}
puts "Power: $filled fill cells put on VDD_SW"

# SUPPLY OF EVERY CELL
# A cell on a row of the region must be on VDD_SW, and every other one on VDD.
set wrong 0
set counts [dict create VDD 0 VDD_SW 0]
foreach inst [$block getInsts] {
  set power [$inst findITerm VDD]
  if {[[$inst getMaster] isBlock] || $power eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMax] <= [$region_box xMax] && [$box yMax] <= [$region_box yMax]}]
  set expected [expr {$inside ? $switched_net : $power_net}]
  if {[$power getNet] ne $expected} {
    if {$wrong < 10} {
      puts "Power: [$inst getName] at ([expr {[$box xMin]}], [$box yMin]) is on\
        [expr {[$power getNet] eq "NULL" ? "no net" : [[$power getNet] getName]}]"
    }
    incr wrong
  } else {
    dict incr counts [$expected getName]
  }
}
puts "Power: [dict get $counts VDD] cells on VDD, [dict get $counts VDD_SW] on VDD_SW"
if {$wrong > 0} {
  utl::error FLW 912 "$wrong cells are on the wrong supply."
}
