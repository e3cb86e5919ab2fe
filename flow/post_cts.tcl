set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf drivers of the tree below a clock's source net, those that drive registers without
# inversion. The walk passes buffers and inverters and stops at clock gates.
proc register_leaves {source_net} {
  set leaves {}
  set queue [list [list $source_net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[regexp {^(SDF|DFF)H} $master]} {
        incr registers
      }
    }
    if {$registers > 0 && !$inverted} {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          lappend leaves [$iterm getInst]
        }
      }
    }
  }
  return $leaves
}

# MACRO CLOCK GATES ON THE REGISTER TREE
# Each macro's clock gate stands beside the driver of the nearest register leaf and takes that
# driver's input, one level up the tree. A copy of the driver, beside it, takes the gated clock to
# the macro pin, since the gate alone gives the 25 fF pin over 200 ps of slew. The macro is so
# clocked one gate delay after the registers around it, and no register leaf carries the pin. The
# cells stand by the driver rather than by the macro, whose pin edge is the most crowded part of
# the channel.
set dbu [$block getDbUnitsPerMicron]
set leaves [dict create]
set index 0
foreach item $::macro_clock_gates {
  lassign $item inst_name pin gate_name net_name
  if {![dict exists $leaves $net_name]} {
    dict set leaves $net_name [register_leaves [$block findNet $net_name]]
  }
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin]
  lassign [center [$iterm getBBox]] x y
  set nearest ""
  set nearest_distance 0
  foreach driver [dict get $leaves $net_name] {
    lassign [center [$driver getBBox]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 911 "The $net_name tree has no register leaf for $inst_name/$pin."
  }
  lassign [$nearest getLocation] driver_x driver_y

  set gate [$block findInst $gate_name]
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  $gate setLocation $driver_x $driver_y
  $gate setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block [$nearest getMaster] macro_clock_buffer_$index]
  set leaf [odb::dbNet_create $block macro_clock_$index]
  $leaf setSigType CLOCK
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  $iterm disconnect
  $iterm connect $leaf
  [$buffer findITerm Y] connect $leaf
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock: %s/%s through %s and its own leaf, beside the leaf of %s %.1f um away" $inst_name $pin \
    $gate_name [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  incr index
}

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which the constraints find
# once the tree is built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP AND HOLD REPAIR
# Most hold ends are scan links, where one flop's QN drives the next flop's SI. Hold repair may
# take the kit's delay cells there, which the platform bars with the other weak cells.
repair_timing_helper -setup
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing_helper -hold

# A delay cell that drives a long scan link breaks the slew limit. Those are sized up, and hold
# is repaired again behind them.
repair_design_helper
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
