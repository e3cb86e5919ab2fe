foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(SPEF)
set block [ord::get_db_block]
set limit $::env(LIMIT_PS)
set mode $::env(MODE)

# FAULT
# The bad case takes one macro's leaf buffer out, so that its clock gate drives the macro pin.
if {[info exists ::env(FAULT_MACRO_PIN)]} {
  lassign [split $::env(FAULT_MACRO_PIN) /] macro_name pin_name
  set iterm [[$block findInst $macro_name] findITerm $pin_name]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set gated [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $gated
  puts "Fault: $macro_name/$pin_name driven by the gate of [$buffer getName]'s input"
}

set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# CLOCK TREE
# The walk starts at the clock ports and passes buffers, inverters, delay cells and clock gates.
# Sign-off judges the slew at the registers' clock pins, so this check judges the other sinks: the
# macros' clock pins and the clock inputs of the gates on the tree's leaves. The SRAM clock gates
# hang one level up, on nets whose slew the tree builder sets, so their inputs are reported with
# the other pins of the tree.
set queue {}
foreach port {core_clk reg_clk} {
  lappend queue [[$block findBTerm $port] getNet]
}
# An SRAM clock gate drives one leaf buffer, which drives a macro clock pin.
proc sram_gate {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    return 0
  }
  foreach iterm [[[[lindex $loads 0] findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set seen [dict create]
set sram_gates {}
set judged {}
set others {}
set registers 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm getIoType] ne "INPUT"} {
      lappend others $name
      continue
    }
    if {[$master isBlock]} {
      lappend judged [list macros $name]
    } elseif {[string match ICG* [$master getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {[sram_gate $gated]} {
        lappend sram_gates $name
      } else {
        lappend judged [list clock_gates $name]
      }
      lappend queue $gated
    } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
      lappend others $name
      lappend queue [[$inst findITerm Y] getNet]
    } else {
      incr registers
    }
  }
}

# SLEW AT TT
proc slew {name} {
  set pin [get_pins $name]
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  return [expr {max($rise, $fall)}]
}
set counts [dict create clock_gates 0 macros 0]
set worst 0.0
set worst_pin ""
set over 0
foreach item $judged {
  lassign $item kind name
  set value [slew $name]
  dict incr counts $kind
  if {$value > $worst} {
    set worst $value
    set worst_pin $name
  }
  if {$value > $limit} {
    incr over
    puts [format "CLOCK SLEW FAIL: %s %s has %.1f ps at TT, limit %.0f ps" $mode $name $value $limit]
  }
}
set gate_worst 0.0
set gate_pin ""
foreach name $sram_gates {
  set value [slew $name]
  if {$value > $gate_worst} {
    set gate_worst $value
    set gate_pin $name
  }
}
set tree_worst 0.0
set tree_pin ""
foreach name $others {
  set value [slew $name]
  if {$value > $tree_worst} {
    set tree_worst $value
    set tree_pin $name
  }
}
puts [format "clock slew %s: %d leaf clock gate pins and %d macro clock pins judged, %d SRAM clock gate pins reported, %d register clock pins left to sign-off" \
  $mode [dict get $counts clock_gates] [dict get $counts macros] [llength $sram_gates] $registers]
puts [format "clock slew %s: worst judged %.1f ps at %s, worst SRAM clock gate pin %.1f ps at %s, worst other tree pin %.1f ps at %s" \
  $mode $worst $worst_pin $gate_worst $gate_pin $tree_worst $tree_pin]

# A tree without every macro clock pin and its gate, or without registers, has not been read.
set macro_pins 20
if {[info exists ::env(MACRO_CLOCK_PINS)]} {
  set macro_pins $::env(MACRO_CLOCK_PINS)
}
if {[dict get $counts macros] != $macro_pins || [llength $sram_gates] != $macro_pins || $registers == 0} {
  puts "CLOCK SLEW FAIL: $mode: [dict get $counts macros] of $macro_pins macro clock pins, [llength $sram_gates] of $macro_pins SRAM clock gates and $registers registers found in the tree"
  exit 1
}
if {$over > 0} {
  puts "CLOCK SLEW FAIL: $mode: $over pins over $limit ps at TT"
  exit 1
}
puts [format "CLOCK SLEW PASS: %s: %d leaf gate and macro clock pins within %.0f ps at TT, worst %.1f ps" $mode \
  [llength $judged] $limit $worst]
