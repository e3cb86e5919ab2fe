set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set supply 0.70

# RESISTANCES
# Sign-off's sheet and cut resistances, so that both analyses see the same grid. The kit states
# none for M8, M9 and their vias.
foreach {layer ohms} {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
} {
  [$tech findLayer $layer] setResistance $ohms
}

# LOAD
# With IR_INSTANCE_POWER the load is a per-instance power table (instance, cell, internal,
# switching, leakage, total in W, as sign-off's power check writes it), in which each macro has
# the power of its own Liberty view. The analysis then runs at that load against the 2.4 % limit. Without it the peak load is estimated: each 256x64 takes 3 mW and each 64x64 2 mW,
# the logic 20 mW spread over the standard cells by area, at 1.25 times that load against 3 %.
# With IR_MEASURED_POWER, a power table of another layout of the same netlist, each macro draws
# its power in that table and the logic the table's remainder, spread over the standard cells by
# area, all scaled to a peak of IR_PEAK_MW, against the 2.4 % limit. This judges a new outline
# before its own sign-off power run exists.
# With IR_TREE_POWER, the same kind of table from the latest sign-off run, the database is one
# after the clock tree, and IR_CLOCK_MW gives the clock power of that run. A macro or clock cell
# that the table holds under its own name and cell draws its own power, and another macro the mean
# of its cell in the table, or else the estimate for its cell below. The rest of the measured clock
# power is split as the table splits it between clock gates and tree buffers. The gates' share is
# spread evenly over the unnamed gates, and the buffers' share over the unnamed buffers in
# proportion to the capacitance that each drives. IR_CLOCK_SPREAD=1 spreads the whole tree so. The
# logic draws the table's remainder by area, and all is scaled to IR_PEAK_MW.
# IR_MACRO_ESTIMATES gives the estimate of each macro kind, master and watts, where the netlist has
# other memories.
set macro_power [dict create fakeram_256x64 0.003 fakeregfile_64x64 0.002]
if {[info exists ::env(IR_MACRO_ESTIMATES)] && $::env(IR_MACRO_ESTIMATES) ne ""} {
  set macro_power [dict create {*}$::env(IR_MACRO_ESTIMATES)]
}
set loaded [expr {[info exists ::env(IR_INSTANCE_POWER)] && $::env(IR_INSTANCE_POWER) ne ""}]
set measured [expr {[info exists ::env(IR_MEASURED_POWER)] && $::env(IR_MEASURED_POWER) ne ""}]
set tree [expr {[info exists ::env(IR_TREE_POWER)] && $::env(IR_TREE_POWER) ne ""}]
if {$tree} {
  set limit [expr {[info exists ::env(IR_LIMIT)] ? $::env(IR_LIMIT) : 2.4}]
  set spread [expr {[info exists ::env(IR_CLOCK_SPREAD)] && $::env(IR_CLOCK_SPREAD) eq "1"}]
  if {![info exists ::env(IR_CLOCK_MW)] || ![string is double -strict $::env(IR_CLOCK_MW)]} {
    utl::error FLW 970 "IR_CLOCK_MW must give the clock power of the run that wrote $::env(IR_TREE_POWER)."
  }
  set clock_total [expr {$::env(IR_CLOCK_MW) / 1000.0}]

  # MEASURED TABLE
  set table [open $::env(IR_TREE_POWER) r]
  gets $table
  set table_power [dict create]
  set master_power [dict create]
  set table_total 0.0
  set table_macros 0.0
  set table_gates 0.0
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell - - - total
    if {![string is double -strict $total]} {
      utl::error FLW 971 "Unreadable line in $::env(IR_TREE_POWER): $line"
    }
    dict set table_power [string map {\\ {}} $name] [list $cell $total]
    set table_total [expr {$table_total + $total}]
    if {[string match fake* $cell]} {
      set table_macros [expr {$table_macros + $total}]
      dict lappend master_power $cell $total
    } elseif {[string match ICG* $cell]} {
      set table_gates [expr {$table_gates + $total}]
    }
  }
  close $table
  if {$table_total <= 0.0 || $clock_total <= $table_gates || $clock_total >= $table_total - $table_macros} {
    utl::error FLW 972 "$::env(IR_TREE_POWER) and IR_CLOCK_MW $::env(IR_CLOCK_MW) do not describe one run."
  }

  # CLOCK CELLS
  # As in sign-off, a clock cell is one with an output that carries a clock.
  set clock_cells [dict create]
  foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set clock_cells [string map {\\ {}} [get_full_name [$pin instance]]] 1
    }
  }
  if {[dict size $clock_cells] == 0} {
    utl::error FLW 973 "No cell carries a clock: the trial needs a database after the clock tree and its constraints."
  }

  # OWN POWER
  set assigned [dict create]
  set macro_total 0.0
  set macros 0
  set macros_named 0
  set gates_named 0.0
  set buffers_named 0.0
  set clock_named 0
  set spread_gates {}
  set spread_buffers {}
  set logic_cells {}
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set cell [$master getName]
    set own [expr {[dict exists $table_power $name] && [lindex [dict get $table_power $name] 0] eq $cell}]
    if {[$master isBlock]} {
      if {$own} {
        set power [lindex [dict get $table_power $name] 1]
        incr macros_named
      } elseif {[dict exists $master_power $cell]} {
        set values [dict get $master_power $cell]
        set power [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      } elseif {[dict exists $macro_power $cell]} {
        set power [dict get $macro_power $cell]
      } else {
        utl::error FLW 974 "Macro $name ($cell) is not in $::env(IR_TREE_POWER) and has no estimate."
      }
      set macro_total [expr {$macro_total + $power}]
      incr macros
      dict set assigned [$inst getName] $power
    } elseif {[dict exists $clock_cells $name]} {
      set gate [string match ICG* $cell]
      if {$own && !$spread} {
        set power [lindex [dict get $table_power $name] 1]
        if {$gate} {
          set gates_named [expr {$gates_named + $power}]
        } else {
          set buffers_named [expr {$buffers_named + $power}]
        }
        incr clock_named
        dict set assigned [$inst getName] $power
      } elseif {$gate} {
        lappend spread_gates $inst
      } else {
        lappend spread_buffers $inst
      }
    } else {
      lappend logic_cells $inst
      set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
    }
  }

  if {$buffers_named == 0.0 && [llength $spread_buffers] == 0} {
    utl::error FLW 976 "No clock buffer in [$block getName]: the trial needs a database after the clock tree."
  }

  # MEASURED CLOCK POWER OVER THE OTHER CLOCK CELLS
  # Power that is left with no cell to take it joins the logic's remainder.
  set gate_rest [expr {$table_gates - $gates_named}]
  set buffer_rest [expr {$clock_total - $table_gates - $buffers_named}]
  if {$gate_rest < -1e-6 || $buffer_rest < -1e-6} {
    utl::error FLW 975 "The clock cells found by name draw more than IR_CLOCK_MW $::env(IR_CLOCK_MW)."
  }
  set unplaced 0.0
  if {[llength $spread_gates] > 0} {
    foreach inst $spread_gates {
      dict set assigned [$inst getName] [expr {max(0.0, $gate_rest) / [llength $spread_gates]}]
    }
  } else {
    set unplaced [expr {$unplaced + max(0.0, $gate_rest)}]
  }
  set loads [dict create]
  set load_total 0.0
  foreach inst $spread_buffers {
    set load 0.0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set load [expr {$load + [[get_nets [[$iterm getNet] getName]] capacitance [sta::cmd_scene] max]}]
      }
    }
    dict set loads [$inst getName] $load
    set load_total [expr {$load_total + $load}]
  }
  if {[llength $spread_buffers] > 0 && $load_total > 0.0} {
    dict for {name load} $loads {
      dict set assigned $name [expr {max(0.0, $buffer_rest) * $load / $load_total}]
    }
  } else {
    set unplaced [expr {$unplaced + max(0.0, $buffer_rest)}]
  }

  # LOGIC BY AREA
  set logic_power [expr {$table_total - $table_macros - $clock_total + $unplaced}]
  foreach inst $logic_cells {
    set master [$inst getMaster]
    dict set assigned [$inst getName] [expr {$logic_power * [$master getWidth] * double([$master getHeight]) / $logic_area}]
  }
  set clock_power [expr {$clock_total - $unplaced}]
  set scale [expr {$::env(IR_PEAK_MW) / 1000.0 / ($macro_total + $clock_power + $logic_power)}]
  puts [format "ir_tree table %.2f mW, macros %.2f mW, clock %.2f mW (gates %.2f), logic %.2f mW" \
    [expr {1000 * $table_total}] [expr {1000 * $table_macros}] [expr {1000 * $clock_total}] \
    [expr {1000 * $table_gates}] [expr {1000 * ($table_total - $table_macros - $clock_total)}]]
  puts [format "ir_tree trial macros %.2f mW (%d of %d by name), clock %.2f mW (%d cells by name, %d buffers by load, %d gates evenly), logic %.2f mW over %d cells by area, scaled by %.3f to %.1f mW" \
    [expr {1000 * $macro_total}] $macros_named $macros \
    [expr {1000 * $clock_power}] $clock_named [llength $spread_buffers] [llength $spread_gates] \
    [expr {1000 * $logic_power}] [llength $logic_cells] $scale $::env(IR_PEAK_MW)]
} elseif {$measured} {
  set limit 2.4
  set table [open $::env(IR_MEASURED_POWER) r]
  gets $table
  set table_total 0.0
  set table_macros 0.0
  set macro_power [dict create]
  while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell - - - total
    set table_total [expr {$table_total + $total}]
    if {[string match fake* $cell]} {
      set table_macros [expr {$table_macros + $total}]
      dict set macro_power [string map {\\ {}} $name] $total
    }
  }
  close $table
  if {$table_total <= 0.0 || [dict size $macro_power] == 0} {
    utl::error FLW 913 "$::env(IR_MEASURED_POWER) holds no power or no macro."
  }
  set scale [expr {$::env(IR_PEAK_MW) / 1000.0 / $table_total}]
  set logic_power [expr {$table_total - $table_macros}]
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  puts [format "ir_measured table %.2f mW, macros %.2f mW, logic %.2f mW, scaled by %.3f to %.1f mW" \
    [expr {1000 * $table_total}] [expr {1000 * $table_macros}] [expr {1000 * $logic_power}] $scale $::env(IR_PEAK_MW)]
} elseif {$loaded} {
  set scale 1.0
  set limit 2.4
  set table [open $::env(IR_INSTANCE_POWER) r]
  gets $table
  set instance_power [dict create]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set instance_power [lindex $fields 0] [lindex $fields 5]
  }
  close $table
} else {
  set scale 1.25
  set limit 3.0
  set logic_power 0.020
  set logic_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
      set logic_area [expr {$logic_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
}

set total 0.0
set missing 0
set per_net [dict create VDD 0.0 VDD_SW 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  if {$tree} {
    set power [dict get $assigned [$inst getName]]
  } elseif {$measured} {
    if {[$master isBlock]} {
      set name [string map {\\ {}} [$inst getName]]
      if {![dict exists $macro_power $name]} {
        utl::error FLW 914 "Macro $name is not in $::env(IR_MEASURED_POWER)."
      }
      set power [dict get $macro_power $name]
    } else {
      set power [expr {$logic_power * [$master getWidth] * double([$master getHeight]) / $logic_area}]
    }
  } elseif {$loaded} {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $instance_power $name]} {
      incr missing
      continue
    }
    set power [dict get $instance_power $name]
  } elseif {[$master isBlock]} {
    set power [dict get $macro_power [$master getName]]
  } else {
    set power [expr {$logic_power * [$master getWidth] * double([$master getHeight]) / $logic_area}]
  }
  set power [expr {$scale * $power}]
  if {$power <= 0.0} {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set net [[[$inst findITerm VDD] getNet] getName]
  dict set per_net $net [expr {[dict get $per_net $net] + $power}]
  set total [expr {$total + $power}]
}
if {$loaded && $missing > 0} {
  utl::warn FLW 910 "$missing instances are not in $::env(IR_INSTANCE_POWER) and draw no current"
}
puts [format "ir_load %.1f mW (VDD %.1f, VDD_SW %.1f) %s" [expr {1000 * $total}] \
  [expr {1000 * [dict get $per_net VDD]}] [expr {1000 * [dict get $per_net VDD_SW]}] \
  [expr {$tree ? "after the clock tree, measured on another layout, scaled" : ($measured ? "measured on another layout, scaled" : ($loaded ? "from $::env(IR_INSTANCE_POWER)" : "estimated"))}]]

# SOURCES
# The bump list gives feed points on the M9 straps under each pad. Each becomes a square as wide as
# its strap, as in sign-off.
set bumps [open $::env(BUMPS) r]
set sources [dict create]
while {[gets $bumps line] >= 0} {
  if {[string match #* $line] || [string match net,* $line]} {
    continue
  }
  lassign [split $line ,] net site_x site_y layer x y
  dict lappend sources $net [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
}
close $bumps

proc feed_box {net x y} {
  set m9 [[ord::get_db_tech] findLayer M9]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9 &&
          $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set width [expr {[$box xMax] - [$box xMin]}]
        set low [expr {max([$box yMin], min($y - $width / 2, [$box yMax] - $width))}]
        return [list [$box xMin] $low [$box xMax] [expr {$low + $width}]]
      }
    }
  }
  utl::error FLW 911 "Feed point ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) lies on no M9 strap of [$net getName]"
}

# ANALYSIS
# The solver feeds a net over all its pins, so the grid's M9 pins become wires and the feed points
# become the pins. A ground net takes its supply from the power nets' voltages.
set m9 [$tech findLayer M9]
foreach name {VDD VDD_SW VSS} {
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VSS" ? 0.0 : $supply}]
}
foreach name {VDD VDD_SW VSS} {
  set volts [expr {$name eq "VSS" ? 0.0 : $supply}]
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ${name}_feed]
  }
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $sources $name] {
    odb::dbBox_create $pin $m9 {*}[feed_box $net {*}$point]
  }
  $pin setPlacementStatus FIRM

  analyze_power_grid -net $name -voltage_file $::env(FLOW_OUT)/ir_$name.csv
  set worst 0.0
  set where ""
  set csv [open $::env(FLOW_OUT)/ir_$name.csv r]
  gets $csv
  while {[gets $csv line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $csv
  puts [format "ir_drop %s %.2f mV %.2f %% (limit %.1f %%) at %s" $name [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply}] $limit $where]
}
