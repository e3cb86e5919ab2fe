set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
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
# The outline is fixed, so the area is reported and the floorplan check judges the utilization.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
set switched_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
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

# L OUTLINE
# Box and notch are the frozen figures of the specification. The south arm holds one macro column
# plus the band of link registers.
set ram [$db findMaster fakeram_256x64]
set regfile [$db findMaster fakeregfile_64x64]
set ram_width [um [$ram getWidth]]
set ram_height [um [$ram getHeight]]
set regfile_width [um [$regfile getWidth]]
set regfile_height [um [$regfile getHeight]]
set column_height [expr {$ram_height + $regfile_height}]

set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set notch_width $::env(NOTCH_WIDTH)
set notch_height $::env(NOTCH_HEIGHT)
set arm_width [expr {$die_width - $notch_width}]
set arm_height [expr {$die_height - $notch_height}]
if {$arm_height < $column_height + $::env(LINK_BAND)} {
  utl::error FLW 902 "South arm of $arm_height um cannot hold a macro column and the link band."
}

set bank_width [expr {2 * $ram_width + $regfile_width + $::env(BANK_CHANNEL)}]
if {$arm_width < $bank_width + 4.0} {
  utl::error FLW 901 "West arm of $arm_width um cannot hold the macro columns of two banks ($bank_width um)."
}

# The database takes a polygon die only from DEF, so the outline is read back from a small file.
set outline $::env(OBJECTS_DIR)/outline.def
set stream [open $outline w]
puts $stream "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
puts $stream "UNITS DISTANCE MICRONS $dbu ;"
puts $stream [format "DIEAREA ( 0 0 ) ( %d 0 ) ( %d %d ) ( %d %d ) ( %d %d ) ( 0 %d ) ;" \
  [dbu $die_width] [dbu $die_width] [dbu $arm_height] [dbu $arm_width] [dbu $arm_height] \
  [dbu $arm_width] [dbu $die_height] [dbu $die_height]]
puts $stream "END DESIGN"
close $stream

set first_row [lindex [$block getRows] 0]
set site [$first_row getSite]
set first_orient [$first_row getOrient]
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
read_def -floorplan_initialize $outline

# SWITCHED REGION
# Lanes 4 to 7 fill a rectangle at the south-west corner, which also holds the first bump site
# with its pad. It spans an even number of rows, so that its top edge falls on a VSS rail, and
# its rows end a gap short of the others, so that the VDD_SW and VDD rails stay apart.
set bump_origin 20.0
set bump_pad 16.0
set region_width $::env(SWITCHED_WIDTH)
set region_height $::env(SWITCHED_HEIGHT)
if {$region_width < $bump_origin + $bump_pad / 2 + 4.0 || $region_height < $bump_origin + $bump_pad / 2 + 4.0} {
  utl::error FLW 903 "The VDD_SW region of $region_width x $region_height um cannot hold its bump pad."
}
set region_gap [expr {10 * $site_width}]

# ROWS INSIDE THE L
# The cells' rails and gate ends reach up to 22 nm past a row's outline, so no row touches the
# outline. Rows start a row above the south edge and end a row below the west arm's top, and they
# stop a site short of the west and east edges and of the notch's west edge.
set row_count [expr {round($die_height / $row_height)}]
set other_orient [expr {$first_orient eq "R0" ? "MX" : "R0"}]
set edge_inset $site_width
set pieces 0
for {set r 1} {$r < $row_count - 1} {incr r} {
  set y [expr {$r * $row_height}]
  # The row under the notch's edge would have its top rail cut off by the keep-out, so it stops at the arm.
  set width [expr {$y + 2 * $row_height <= $arm_height + 1e-6 ? $die_width : $arm_width}]
  set orient [expr {$r % 2 ? $other_orient : $first_orient}]
  set spans [list $edge_inset [expr {$width - $edge_inset}]]
  if {$y + $row_height <= $region_height + 1e-6} {
    set spans [list $edge_inset $region_width [expr {$region_width + $region_gap}] [expr {$width - $edge_inset}]]
  }
  foreach {low high} $spans {
    odb::dbRow_create $block ROW_$pieces $site [dbu $low] [dbu $y] $orient HORIZONTAL \
      [expr {round(($high - $low) / $site_width)}] [dbu $site_width]
    incr pieces
  }
}
# The core is the rows' box, so that the grid's straps stop where the rows do.
$block setCoreArea [odb::Rect [dbu $edge_inset] [dbu $row_height] [dbu [expr {$die_width - $edge_inset}]] \
  [dbu [expr {$die_height - $row_height}]]]
source $::env(MAKE_TRACKS)

# NOTCH KEEP-OUT
# Placement and routing see the bounding box, so the notch is blocked on every layer.
set notch [list [dbu $arm_width] [dbu $arm_height] [dbu $die_width] [dbu $die_height]]
set blockage [odb::dbBlockage_create $block {*}$notch]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# SWITCHED REGION PLACEMENT
set region [odb::dbRegion_create $block VDD_SW]
# The box reaches half a row past the region's first and last rails, so that the region's grid feeds
# them, and it starts at the rows' west end.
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
# Only a netlist that keeps the lanes' hierarchy names their gates; with flops alone in the group,
# the lanes' logic would land outside VDD_SW.
if {$switched_logic == 0} {
  utl::error FLW 906 "No gate of lanes 4 to 7 is named by its lane: synthesis must keep the lanes' hierarchy."
}

set ::floorplan [dict create die_width $die_width die_height $die_height arm_width $arm_width \
  arm_height $arm_height notch_width $notch_width notch_height $notch_height \
  region_width $region_width region_height $region_height bank_width $bank_width]
puts [format "Floorplan: box %.2f x %.2f um, notch %.2f x %.2f um, L area %.0f um2" \
  $die_width $die_height $notch_width $notch_height \
  [expr {$die_width * $die_height - $notch_width * $notch_height}]]
set l_area [expr {$die_width * $die_height - $notch_width * $notch_height}]
puts [format "Floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, %.1f %% of the L" $cell_area $scan_growth \
  $macro_area [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / $l_area}]]
puts [format "Floorplan: VDD_SW region %.2f x %.2f um with %d instances, %.1f %% of it after scan replacement" \
  $region_width $region_height $switched [expr {100.0 * $switched_area / ($region_width * $region_height)}]]

source [file join [file dirname [info script]] pins.tcl]
