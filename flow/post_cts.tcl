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
set ::macro_gate_leaves [dict create]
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
  dict set ::macro_gate_leaves $gate_name [$nearest getName]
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

# GATES WITH A TREE OF THEIR OWN
# A gate whose load was beyond the largest size now drives the buffers of its own tree.
source [file join [file dirname [file normalize [info script]]] clock_gate_sizes.tcl]
size_clock_gates [lmap item $::macro_clock_gates {lindex $item 2}]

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

# TRUNKS TO CLOCK GATES
# A gate with a tree of its own hangs high up, at the far end of a trunk. In the first release run
# the domain clock gate's clock input read 63.0 ps at TT (80 ps at SS) on a BUFx12 trunk that
# carried 53 fF, over the 60 ps limit. The driver of every net that brings a gate's clock input
# more than 70 ps at SS becomes a BUFx24, which moves the whole branch by a few picoseconds.
foreach inst [get_cells -filter "ref_name =~ ICG*" *] {
  set clock_pin [get_pins [get_full_name $inst]/CLK]
  if {[get_property $clock_pin slew_max_rise] <= 70} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
  if {[string match BUF* [get_property $driver ref_name]] && [get_property $driver ref_name] ne "BUFx24_ASAP7_75t_L"} {
    puts [format "Clock: %s drives %s with %.1f ps at SS, now a BUFx24" [get_full_name $driver] \
      [get_full_name $clock_pin] [get_property $clock_pin slew_max_rise]]
    replace_cell $driver BUFx24_ASAP7_75t_L
  }
}
estimate_parasitics -placement

# A gate that the tree builder hung on the root net is still slow after that, since the root
# drives the longest wires of the tree. With the spare flops in, the domain clock gate landed
# there (104.5 ps at SS, 66.2 ps at TT behind the BUFx24, run S1). A buffer beside the gate cured
# the slew but put the whole domain 27 ps late, and the lane 4 input registers 46.2 ps from the
# port registers' mean arrival (run F16). Such a gate therefore gets a buffer of its own beside
# the root buffer, fed from the root buffer's input, so that its wire has one light driver and
# the gate's arrival does not grow.
foreach inst [get_cells -filter "ref_name =~ ICG*" *] {
  set clock_pin [get_pins [get_full_name $inst]/CLK]
  if {[get_property $clock_pin slew_max_rise] <= 70} {
    continue
  }
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] \
    -filter "direction == output"]]]
  set source [[$driver findITerm A] getNet]
  set root [expr {$source ne "NULL" && [llength [$source getBTerms]] > 0}]
  set anchor [expr {$root ? $driver : [sta::sta_to_db_inst $inst]}]
  set box [$anchor getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Clock: %s has %.1f ps at SS, now behind a buffer of its own beside %s" [get_full_name $clock_pin] \
    [get_property $clock_pin slew_max_rise] [$anchor getName]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $clock_pin -buffer_name gate_clock_buffer \
    -net_name gate_clock -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {$root} {
    set buffer [[[[sta::sta_to_db_inst $inst] findITerm CLK] getNet] getITerms]
    foreach iterm $buffer {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        $input disconnect
        $input connect $source
      }
    }
  }
}
estimate_parasitics -placement

# SRAM CLOCKS FROM BOTH SIDES
# A macro's gates may take their clock from the leaf driver's output, or from one or two levels
# further up the tree, in place of the leaf driver's input. The level taken evens out the setup
# slack into the macro (address, data, enables and the gates' own enables) with that out of its
# read data, while the hold slack at its inputs and behind its read data stays at 20 ps or more.
# Slacks are those of the placed data paths on the built tree, and a level moves every one of
# them by the change in the gates' clock arrival. A macro whose worse side keeps a tenth of the
# period stays where it is, and a level whose driver stands over 30 um from a gate is not taken,
# because a long branch off a trunk slows the edges of the whole trunk.
proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
      }
    }
  }
  return ""
}
proc net_arrival {net property} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $property]
    }
  }
  return ""
}
proc driver_distance {net inst} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lassign [$inst getLocation] inst_x inst_y
      return [expr {double(abs($x - $inst_x) + abs($y - $inst_y)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    }
  }
  return 1e9
}
proc pin_slack {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set ample_slack [expr {0.1 * [get_property [get_clocks core_clk] period]}]
set gates_of [dict create]
foreach item $::macro_clock_gates {
  lassign $item inst_name pin gate_name
  dict lappend gates_of $inst_name $gate_name
}
dict for {inst_name gate_names} $gates_of {
  set cell [get_cells $inst_name]
  set inputs [get_pins -of_objects $cell -filter "direction == input && name != clk && name != rclk && name != wclk"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set enables [lmap name $gate_names {get_pins $name/ENA}]
  set setup_in [expr {min([pin_slack $inputs slack_max], [pin_slack $enables slack_max])}]
  set read_data [pin_slack $outputs slack_max]
  set hold_in [pin_slack $inputs slack_min]
  set hold_out [pin_slack $outputs slack_min]

  # Candidate nets of each gate, from the leaf net (level -1) to two levels above its own.
  set choices [dict create]
  foreach name $gate_names {
    set current [[[$block findInst $name] findITerm CLK] getNet]
    set nets [list [[[$block findInst [dict get $::macro_gate_leaves $name]] findITerm Y] getNet] $current]
    set net $current
    for {set level 1} {$level <= 2} {incr level} {
      set net [tree_parent $net]
      if {$net eq ""} {
        break
      }
      lappend nets $net
    }
    dict set choices $name [list $current $nets]
  }
  set best_level 0
  set best_slack [expr {min($setup_in, $read_data)}]
  set best_shift 0.0
  foreach level [expr {$best_slack < $ample_slack ? {-1 1 2} : {}}] {
    set shifts {}
    set usable 1
    foreach name $gate_names {
      lassign [dict get $choices $name] current nets
      set net [lindex $nets [expr {$level + 1}]]
      if {$net eq "" || [driver_distance $net [$block findInst $name]] > 30} {
        set usable 0
        break
      }
      lappend shifts [list [expr {[net_arrival $net arrival_max_rise] - [net_arrival $current arrival_max_rise]}] \
        [expr {[net_arrival $net arrival_min_rise] - [net_arrival $current arrival_min_rise]}]]
    }
    if {!$usable} {
      continue
    }
    set late [lsort -real [lmap shift $shifts {lindex $shift 0}]]
    set early [lsort -real [lmap shift $shifts {lindex $shift 1}]]
    if {$hold_in - [lindex $early end] < 20 || $hold_out + [lindex $early 0] < 20} {
      continue
    }
    set slack [expr {min($setup_in + [lindex $late 0], $read_data - [lindex $late end])}]
    if {$slack > $best_slack + 2} {
      set best_level $level
      set best_slack $slack
      set best_shift [lindex $late end]
    }
  }
  if {$best_level != 0} {
    foreach name $gate_names {
      lassign [dict get $choices $name] current nets
      set clock_pin [[$block findInst $name] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [lindex $nets [expr {$best_level + 1}]]
    }
  }
  puts [format "Clock: %s setup in %.1f, read data %.1f, hold in %.1f, hold out %.1f ps; level %d, %+.1f ps" \
    $inst_name $setup_in $read_data $hold_in $hold_out $best_level $best_shift]
}
estimate_parasitics -placement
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
