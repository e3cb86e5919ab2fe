set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# AREA AFTER SCAN REPLACEMENT
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set macro_count 0
set switched_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFH$drive$flavor]
    set area [master_area $twin]
    set scan_growth [expr {$scan_growth + $area - [master_area $master]}]
  }
  if {[regexp {^u_lane[4-7][./]} [$inst getName]]} {
    set switched_area [expr {$switched_area + $area}]
  }
}

# OUTLINE
# Each bank's four macros stand in two columns, a 256x64 over a 128x64, that face each other across
# the bank's channel. A group is two such banks back to back.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set ram [$db findMaster fakeram_256x64]
set regfile [$db findMaster fakeregfile_128x64]
set column_width [expr {max([um [$ram getWidth]], [um [$regfile getWidth]])}]
set group_width [expr {4 * $column_width + 2 * $::env(BANK_CHANNEL)}]
set column_gap 2.2
set track 0.048
set column_top [expr {ceil($row_height / $track) * $track + [um [$regfile getHeight]] + $column_gap}]
set column_top [expr {ceil($column_top / $track - 1e-6) * $track + [um [$ram getHeight]]}]
set west_group $::env(WEST_GROUP_X)
set east_group $::env(EAST_GROUP_X)
if {$west_group + $group_width > $east_group || $east_group + $group_width > $die_width - $site_width} {
  utl::error FLW 941 "The macro groups at $west_group and $east_group um, $group_width um wide, overlap or leave the outline."
}
set band [expr {$die_height - $row_height - $column_top}]
if {$band < $::env(NORTH_BAND)} {
  utl::error FLW 942 [format "The rows north of the macro columns span %.1f um, less than %s um." $band $::env(NORTH_BAND)]
}

# SWITCHED REGION
# Lanes 4 to 7 fill a rectangle at the south-west corner, which holds the first bump site with its
# pad 4 um inside. It spans an even number of rows, so that its top edge falls on a VSS rail, and
# its rows end a gap short of the others, so that the VDD_SW and VDD rails stay apart.
lassign $::env(BUMP_ORIGIN) bump_x bump_y
set bump_half [expr {$::env(BUMP_PAD) / 2.0}]
set region_width $::env(SWITCHED_WIDTH)
set region_height $::env(SWITCHED_HEIGHT)
if {$region_width < $bump_x + $bump_half + 4.0 || $region_height < $bump_y + $bump_half + 4.0} {
  utl::error FLW 943 "The VDD_SW region of $region_width x $region_height um does not hold its bump pad 4 um inside."
}
if {$region_width >= $west_group} {
  utl::error FLW 944 "The VDD_SW region reaches the west macro group."
}
set region_gap [expr {10 * $site_width}]

# ROWS
# The cells' rails and gate ends reach up to 22 nm past a row's outline, so rows stand a row clear
# of the north and south edges and a site clear of the west and east edges.
set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set first_orient [$first_row getOrient]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_count [expr {round($die_height / $row_height)}]
set other_orient [expr {$first_orient eq "R0" ? "MX" : "R0"}]
set edge_inset $site_width
set pieces 0
for {set r 1} {$r < $row_count - 1} {incr r} {
  set y [expr {$r * $row_height}]
  set orient [expr {$r % 2 ? $other_orient : $first_orient}]
  set spans [list $edge_inset [expr {$die_width - $edge_inset}]]
  if {$y + $row_height <= $region_height + 1e-6} {
    set spans [list $edge_inset $region_width [expr {$region_width + $region_gap}] [expr {$die_width - $edge_inset}]]
  }
  foreach {low high} $spans {
    odb::dbRow_create $block ROW_$pieces $site [dbu $low] [dbu $y] $orient HORIZONTAL \
      [expr {int(floor(($high - $low) / $site_width + 1e-6))}] [dbu $site_width]
    incr pieces
  }
}
$block setCoreArea [odb::Rect [dbu $edge_inset] [dbu $row_height] [dbu [expr {$die_width - $edge_inset}]] \
  [dbu [expr {$die_height - $row_height}]]]

# SWITCHED REGION PLACEMENT
# The box reaches half a row past the region's first and last rails, so that the region's grid feeds
# them, and it starts at the rows' west end.
set region [odb::dbRegion_create $block VDD_SW]
odb::dbBox_create $region [dbu $edge_inset] [dbu [expr {$row_height / 2}]] [dbu $region_width] \
  [dbu [expr {$region_height + $row_height / 2}]]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region VDD_SW]
set switched 0
set switched_logic 0
foreach inst [$block getInsts] {
  if {[regexp {^u_lane[4-7][./]} [$inst getName]]} {
    $group addInst $inst
    incr switched
    if {![string match *DFF* [[$inst getMaster] getName]]} {
      incr switched_logic
    }
  }
}
if {$switched_logic == 0} {
  utl::error FLW 945 "No gate of lanes 4 to 7 is named by its lane: synthesis must keep the lanes' hierarchy."
}

set ::floorplan [dict create die_width $die_width die_height $die_height region_width $region_width \
  region_height $region_height west_group $west_group east_group $east_group group_width $group_width \
  column_width $column_width]
set die_area [expr {$die_width * $die_height}]
set start_area [expr {$cell_area + $scan_growth + $macro_area}]
puts [format "Floorplan: rectangle %.3f x %.2f um, %.0f um2, %d sites by %d rows" $die_width $die_height $die_area \
  [expr {round($die_width / $site_width)}] $row_count]
puts [format "Floorplan: cells %.0f um2, scan growth %.0f um2, %d macros %.0f um2, %.1f %% of the rectangle" $cell_area \
  $scan_growth $macro_count $macro_area [expr {100.0 * $start_area / $die_area}]]
puts [format "Floorplan: macro groups at x %.3f and %.3f um, %.2f um wide, columns to y %.3f um, %.1f um of rows north of them" \
  $west_group $east_group $group_width $column_top $band]
puts [format "Floorplan: VDD_SW region %.2f x %.2f um with %d instances, %.1f %% of it after scan replacement" \
  $region_width $region_height $switched [expr {100.0 * $switched_area / ($region_width * $region_height)}]]

source [file join [file dirname [info script]] pins.tcl]
