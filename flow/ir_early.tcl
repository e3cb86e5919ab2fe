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
set macro_power [dict create fakeram_256x64 0.003 fakeregfile_64x64 0.002]
set loaded [expr {[info exists ::env(IR_INSTANCE_POWER)] && $::env(IR_INSTANCE_POWER) ne ""}]
set measured [expr {[info exists ::env(IR_MEASURED_POWER)] && $::env(IR_MEASURED_POWER) ne ""}]
if {$measured} {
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
  if {$measured} {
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
  [expr {$measured ? "measured on another layout, scaled" : ($loaded ? "from $::env(IR_INSTANCE_POWER)" : "estimated")}]]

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
