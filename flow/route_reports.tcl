foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(SPEF)

# TIMING OF ONE MODE AND CORNER
# The mode's constraints are read as sign-off reads them, with port budgets from the mean clock
# arrival of the built tree.
set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

proc figure {command} {
  with_output_to_variable text $command
  return [lindex [regexp -all -inline -- {-?[0-9]+\.?[0-9]*(?:e-?[0-9]+)?} $text] end]
}
puts [format "timing %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f" $mode $corner \
  [figure {report_worst_slack -max -digits 1}] [figure {report_tns -max -digits 1}] \
  [figure {report_worst_slack -min -digits 1}] [figure {report_tns -min -digits 1}]]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
foreach clock {core_clk reg_clk} {
  with_output_to_variable text {report_clock_latency -clocks $clock -digits 1}
  puts $text
  if {[regexp {([-0-9.]+)\s+([-0-9.]+) latency\s+([-0-9.]+) skew} $text -> early late skew]} {
    puts [format "clock %s %s %s latency %s to %s ps skew %s ps" $mode $corner $clock $early $late $skew]
  }
}

# CLOCK SINKS
# The latency range above spans every clock pin, the clock gates' and the macros' included, early
# arrival at the first and late at the last. Each kind of sink is given apart, so that the range
# can be traced to the sinks that make it.
set sinks [dict create]
foreach pin [concat [all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == input && name == CLK"] \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "name =~ *clk"]] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if {[string match fake* [get_property $cell ref_name]]} {
    set kind macros
  } elseif {[string match ICG* [get_property $cell ref_name]]} {
    set kind clock_gates
  } elseif {[regexp {^u_lane[4-7][./]} $name]} {
    set kind switched_flops
  } else {
    set kind flops
  }
  if {[info exists seen($name)]} {
    continue
  }
  set seen($name) 1
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [list [get_full_name $clock] $kind] \
      [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $name]
  }
}
foreach key [lsort [dict keys $sinks]] {
  lassign $key clock kind
  set entries [dict get $sinks $key]
  set by_early [lsort -real -index 0 $entries]
  set by_late [lsort -real -index 1 $entries]
  puts [format "sinks %s %s %s %s %d early %.1f to %.1f late %.1f to %.1f ps" $mode $corner $clock $kind \
    [llength $entries] [lindex $by_early 0 0] [lindex $by_early end 0] [lindex $by_late 0 1] [lindex $by_late end 1]]
  puts "  earliest [lindex $by_early 0 2], latest [lindex $by_late end 2]"
}

# MACRO CLOCKS
# Each SRAM clock pin is clocked through its own gate, a gate delay after the registers of its
# bank. Its arrival is given against those registers, with its slew and the worst hold slack at
# the macro's inputs.
if {$mode eq "func"} {
  set bank_arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_bank([0-3])\.} [get_full_name $pin] -> bank] &&
        ![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      dict lappend bank_arrivals $bank [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    set name [get_full_name $cell]
    regexp {^u_bank([0-3])\.} $name -> bank
    set arrivals [lsort -real [dict get $bank_arrivals $bank]]
    set hold ""
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin name] in {clk rclk wclk}} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack ne "INF" && ($hold eq "" || $slack < $hold)} {
        set hold $slack
      }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin name] ni {clk rclk wclk}} {
        continue
      }
      puts [format "macro_clock %s %s %s arrival %.1f to %.1f ps bank_registers %.1f to %.1f ps slew %.1f ps input_hold %.1f ps" \
        $mode $corner [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
        [lindex $arrivals 0] [lindex $arrivals end] [get_property $pin slew_max_rise] $hold]
    }
  }
}

# CLOCK GATE ENABLES
# Each enable is timed against its own gate's clock pin, which arrives ahead of the gate's registers.
if {$mode ne "scan_shift"} {
  set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == ENA"]
  set below 0
  set worst ""
  foreach pin $enables {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$slack < 0} {
      incr below
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  puts [format "gate_enables %s %s %d enables, %d below zero, worst %.1f ps at %s" $mode $corner \
    [llength $enables] $below [lindex $worst 0] [lindex $worst 1]]
}

# SRAM TIMING
# Setup into each macro (address, data and enables), into its clock gates' enables and out of its
# read data, with the hold slack at its inputs. The worst slack through a pin covers every path
# that passes it.
proc worst_slack {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
if {$mode eq "func"} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
    set inputs {}
    set gates {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin name] ni {clk rclk wclk}} {
        lappend inputs $pin
        continue
      }
      set net [get_nets -of_objects $pin]
      for {set level 0} {$level < 4} {incr level} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set driver_cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $driver_cell ref_name]]} {
          lappend gates [get_pins -of_objects $driver_cell -filter "name == ENA"]
          break
        }
        set net [get_nets -of_objects [get_pins -of_objects $driver_cell -filter "direction == input"]]
      }
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    puts [format "macro_timing %s %s %s setup_in %s gate_enable %s read_data %s hold_in %s ps" $mode $corner \
      [get_full_name $cell] [worst_slack $inputs slack_max] [worst_slack $gates slack_max] \
      [worst_slack $outputs slack_max] [worst_slack $inputs slack_min]]
  }
}

# CELLS, AREA AND THRESHOLD FLAVOURS
if {$mode eq "func" && $corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set spare_cells 0
  set spare_registers 0
  set spare_area 0.0
  set registers 0
  set flavors [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set register [string match *DF* [$master getName]]
    incr registers $register
    if {[string match spare_* [$inst getName]]} {
      incr spare_cells
      incr spare_registers $register
      set spare_area [expr {$spare_area + $area}]
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
  }
  set points [[$block getDieAreaPolygon] getPoints]
  set die_area 0.0
  for {set i 0} {$i < [llength $points]} {incr i} {
    lassign [lindex $points $i] x1 y1
    lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x2 y2
    set die_area [expr {$die_area + (double($x1) * $y2 - double($x2) * $y1) / 2}]
  }
  set die_area [expr {abs($die_area) / ($dbu * $dbu)}]
  puts [format "cells %d cell_area %.0f um2 macro_area %.0f um2 die_area %.0f um2 utilization %.1f %%" \
    $cells $cell_area $macro_area $die_area [expr {100.0 * ($cell_area + $macro_area) / $die_area}]]
  puts [format "spares %d cells %d registers %.1f um2, without them: cells %d registers %d cell_area %.0f um2 utilization %.1f %%" \
    $spare_cells $spare_registers $spare_area [expr {$cells - $spare_cells}] [expr {$registers - $spare_registers}] \
    [expr {$cell_area - $spare_area}] [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $die_area}]]
  puts [format "threshold LVT %d RVT %d SLVT %d slvt_share %.1f %%" [dict get $flavors L] [dict get $flavors R] \
    [dict get $flavors SL] [expr {100.0 * [dict get $flavors SL] / $cells}]]
}
