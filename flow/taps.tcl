set block [ord::get_db_block]
set tap_master $::env(TAP_CELL_NAME)

# TAPS AND END CAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# SHORT ROWS
# Row pieces in the macro channels can come out without a tap; each gets one at its west end.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
set master [[ord::get_db] findMaster $tap_master]
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    set tap [odb::dbInst_create $block $master TAP_SHORT_ROW_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "Taps: $added short rows given a tap"

source [file join [file dirname [info script]] spares.tcl]
