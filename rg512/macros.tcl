set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(BANK_CHANNEL)

# Macros of one bank and master, in name order
proc bank_macros {bank master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp "^u_bank${bank}\[./\]" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

# A column of macros up from the south edge. place_macro puts the M4 pins on tracks, so each
# position is first taken to the 0.048 um track pitch. A narrow macro keeps to the column's back
# edge, so that the room beside it opens on the pin side.
proc place_column {names x y_start orient gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column_width 0.0
  foreach name $names {
    set column_width [expr {max($column_width, [[[$block findInst $name] getMaster] getWidth] / double($dbu))}]
  }
  set y $y_start
  foreach name $names {
    set inst [$block findInst $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set y [expr {ceil($y / 0.048 - 1e-6) * 0.048}]
    set left [expr {$orient eq "R0" ? $x + $column_width - $width : $x}]
    place_macro -macro_name $name -location [list $left $y] -orientation $orient
    set y [expr {[[$inst getBBox] yMax] / double($dbu) + $gap}]
    $inst setPlacementStatus FIRM
  }
}

set column_width 0.0
foreach bank {0 1 2 3} {
  set rams($bank) [bank_macros $bank fakeram_256x64]
  set regfiles($bank) [bank_macros $bank fakeregfile_128x64]
  if {[llength $rams($bank)] != 2 || [llength $regfiles($bank)] != 2} {
    utl::error FLW 948 "Bank $bank has [llength $rams($bank)] 256x64 and [llength $regfiles($bank)] 128x64 macros."
  }
  foreach name [concat $rams($bank) $regfiles($bank)] {
    set column_width [expr {max($column_width, [[[$block findInst $name] getMaster] getWidth] / double($dbu))}]
  }
}

# TWO-BANK GROUPS
# Each bank's macros form two columns, a 256x64 over a 128x64 (75.6 um and a 2.2 um gap, where no
# row fits between the halos), that face each other across the bank's own channel: the west column
# in MY with its pins east, the east column in R0 with its pins west. The bank's logic fills the
# channel, which widens by both 128x64's spare width at its south end and opens to the rows north
# of the columns. The two banks of a group stand back to back, so a group shows only the macros'
# backs to the crossbar, to the ports between the groups and to the east edge. Banks 0 and 1 form
# the west group, banks 2 and 3 the east one.
set edge_y 0.27
set gap 2.2
foreach {first second x} [list 0 1 $::env(WEST_GROUP_X) 2 3 $::env(EAST_GROUP_X)] {
  foreach bank [list $first $second] {
    place_column [list [lindex $regfiles($bank) 0] [lindex $rams($bank) 0]] $x $edge_y MY $gap
    set x [expr {$x + $column_width + $channel}]
    place_column [list [lindex $regfiles($bank) 1] [lindex $rams($bank) 1]] $x $edge_y R0 $gap
    set x [expr {$x + $column_width}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %-40s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
