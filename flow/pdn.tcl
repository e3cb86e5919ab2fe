set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

# SWITCHED SUPPLY
# A global connection by region leaves the region's cells on VDD without a message, so the cells
# of the VDD_SW group and the taps inside its box are moved to VDD_SW here and counted.
set region [$block findRegion VDD_SW]
set region_box [lindex [$region getBoundaries] 0]
set switched_net [$block findNet VDD_SW]
set switched_cells 0
set switched_taps 0
foreach inst [$block getInsts] {
  set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "VDD_SW"}]
  if {!$member} {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax] ||
        [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} {
      continue
    }
  }
  [$inst findITerm VDD] connect $switched_net
  if {$member} { incr switched_cells } else { incr switched_taps }
}
puts "Power: $switched_cells cells and $switched_taps taps on VDD_SW"

# DOMAINS
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SWITCHED -region VDD_SW -power VDD_SW -ground VSS

# STANDARD CELL GRIDS
# Rails on M1 and M2, the kit's straps on M5 and M6, light straps on M7 and a dense mesh on M8 and
# M9, one per domain. On M8 and M9 each net has groups of three 0.99 um straps, 1.5 um apart, whose
# centres repeat every 10 um: at 0 for VDD and VDD_SW and at 5 for VSS. Every site of the 50 um
# bump grid from (20, 20) is then centred on a group of its own net, whichever net it takes, and
# the mesh gives 59 % of both layers to power. Straps under 1 um wide need only 0.5 um of spacing.
foreach {grid domain} {core CORE switched SWITCHED} {
  define_pdn_grid -name $grid -voltage_domains $domain -pins {M9}
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.4
  set power [expr {$grid eq "core" ? "VDD" : "VDD_SW"}]
  foreach layer {M8 M9} {
    foreach {net offset} [list $power 8.5 $power 10.0 $power 11.5 VSS 3.5 VSS 5.0 VSS 6.5] {
      add_pdn_stripe -grid $grid -layer $layer -width 0.99 -pitch 10.0 -offset $offset -nets $net
    }
  }
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# MACRO GRIDS
# The SRAMs' supply pins run east-west on M4 and are crossed by the M5 straps above them.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -default
add_pdn_connect -grid macros -layers {M4 M5}
