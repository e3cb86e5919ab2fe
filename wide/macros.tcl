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
    set y [expr {ceil($y / 0.048) * 0.048}]
    set left [expr {$orient eq "R0" ? $x + $column_width - $width : $x}]
    place_macro -macro_name $name -location [list $left $y] -orientation $orient
    set y [expr {[[$inst getBBox] yMax] / double($dbu) + $gap}]
    $inst setPlacementStatus FIRM
  }
}

set master_width(ram) 0.0
set master_width(regfile) 0.0
foreach bank {0 1 2 3} {
  set rams($bank) [bank_macros $bank fakeram_256x64]
  set regfiles($bank) [bank_macros $bank fakeregfile_64x64]
  if {[llength $rams($bank)] != 1 || [llength $regfiles($bank)] != 2} {
    utl::error FLW 928 "Bank $bank has [llength $rams($bank)] 256x64 and [llength $regfiles($bank)] 64x64 macros."
  }
  set master_width(ram) [expr {[[[$block findInst [lindex $rams($bank) 0]] getMaster] getWidth] / double($dbu)}]
  set master_width(regfile) [expr {[[[$block findInst [lindex $regfiles($bank) 0]] getMaster] getWidth] / double($dbu)}]
}

# TWO-BANK GROUPS
# Each group stands on the south edge in the L's column arrangement, from west to east: the first
# bank's 256x64 over one of its 64x64, pins to the west; the middle column of the other two 64x64,
# pins east into the channel; the channel; the second bank's 256x64 over its other 64x64, pins west
# into the channel. The inner column faces the crossbar and the open logic. The middle column's two
# 64x64 stand 10 um apart, which opens a corridor of rows from the channel to the west, and the
# outer columns' macros 2.2 um apart, where no row fits between the halos. Banks 0 and 1 form the
# west group, banks 2 and 3 the east one.
set edge_y 0.27
set gap 2.2
set middle_gap 10.0
foreach {first second x} [list 0 1 $::env(WEST_GROUP_X) 2 3 $::env(EAST_GROUP_X)] {
  place_column [list [lindex $regfiles($first) 0] [lindex $rams($first) 0]] $x $edge_y R0 $gap
  set x [expr {$x + $master_width(ram)}]
  place_column [list [lindex $regfiles($second) 1] [lindex $regfiles($first) 1]] $x $edge_y MY $middle_gap
  set x [expr {$x + $master_width(regfile) + $channel}]
  place_column [list [lindex $regfiles($second) 0] [lindex $rams($second) 0]] $x $edge_y R0 $gap
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %-40s %-6s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
