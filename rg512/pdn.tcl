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

# SPARE CELLS
# The database refuses any connection to a dont_touch cell, so spare logic, ties and clamps take it
# only now that their supply pins are on their rails. The spare flops stay open to the chain
# stitching, the tree and repair.
set kept 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Spares: $kept cells kept from repair"

# DOMAINS
set_voltage_domain -name CORE -power VDD -ground VSS
set_voltage_domain -name SWITCHED -region VDD_SW -power VDD_SW -ground VSS

# STANDARD CELL GRIDS
# Rails on M1 and M2, the kit's straps on M5 and M6, M7 straps every 5.4 um and a dense mesh on M8
# and M9, one per domain. On M8 and M9 the nets alternate in 2 um straps at a pitch of 6.25 um,
# which divides the 50 um bump grid: a VSS strap lies under the centre of every site and a supply
# strap 3.125 um to either side, and the mesh gives 64 % of both layers to power. Straps 1 um wide
# or more need 1 um of spacing.
# Several add_pdn_stripe calls for one net on one layer lose straps without a message, so each
# layer takes a single call for both nets.
# Straps are laid from the lower-left corner of their grid's area, which stands clear of the outline
# (the core) or of the region's first rail. The offsets are given from the die's origin, so that
# every strap keeps its place over the bump sites whatever the area's corner.
set core [$block getCoreArea]
set origin(core) [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
set origin(switched) [list [expr {[$region_box xMin] / double($dbu)}] [expr {[$region_box yMin] / double($dbu)}]]
foreach {grid domain} {core CORE switched SWITCHED} {
  lassign $origin($grid) x0 y0
  define_pdn_grid -name $grid -voltage_domains $domain -pins {M9}
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [expr {0.3 - $x0}]
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset [expr {0.513 - $y0}]
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset [expr {2.4 - $x0}]
  set power [expr {$grid eq "core" ? "VDD" : "VDD_SW"}]
  add_pdn_stripe -grid $grid -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset [expr {1.25 - $y0}] -nets [list VSS $power]
  add_pdn_stripe -grid $grid -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset [expr {1.25 - $x0}] -nets [list VSS $power]
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

# MACRO GRIDS
# The SRAMs draw most of the current through thin M4 pins, so each macro gets its own dense grid:
# M5 straps every 0.576 um across the pins and M6 straps above them, tied to the M7 straps of the
# core grid. Over a macro only M6 runs across the columns. A column within 10 um of the east edge
# has nothing beyond it that a wire must reach, so its macros take M6 every 1.08 um. The other
# columns keep the core grid's 5.4 um pitch on M6 and leave the tracks to the wires that cross
# them, such as the crossbar's to the banks' channels. On the wide derivative, M6 at 1.08 um over a
# crossed column overflowed global routing.
set die [$block getDieArea]
set outer_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$die xMax] - [[$inst getBBox] xMax] < 10 * $dbu} {
    lappend outer_macros [$inst getName]
  }
}
if {[llength $outer_macros] == 0} {
  utl::error FLW 949 "Power: no macro column stands by the east edge."
}
puts "Power: [llength $outer_macros] macros by the east edge: $outer_macros"
define_pdn_grid -name outer_macros -voltage_domains CORE -macro -instances $outer_macros
add_pdn_stripe -grid outer_macros -layer M5 -width 0.216 -spacing 0.072 -pitch 0.576 -offset 0.3
add_pdn_stripe -grid outer_macros -layer M6 -width 0.288 -spacing 0.252 -pitch 1.08 -offset 0.5
add_pdn_connect -grid outer_macros -layers {M4 M5}
add_pdn_connect -grid outer_macros -layers {M5 M6}
add_pdn_connect -grid outer_macros -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -default
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.072 -pitch 0.576 -offset 0.3
add_pdn_stripe -grid macros -layer M6 -width 0.288 -spacing 0.252 -pitch 5.4 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
