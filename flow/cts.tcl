set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own that reaches them well ahead of the
# registers. Each macro clock pin has its own clock gate, so the gate's clock input leaves the
# clock while the tree is built, and post_cts.tcl hangs the gate on the register tree.
set ::macro_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {clk rclk wclk}} {
      continue
    }
    set gate ""
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
          set gate [$driver getInst]
        }
      }
    }
    if {$gate eq "" || [llength [$net getITerms]] != 2} {
      utl::error FLW 912 "[$inst getName]/$pin is not driven by a clock gate of its own."
    }
    set clock_pin [$gate findITerm CLK]
    lappend ::macro_clock_gates [list [$inst getName] $pin [$gate getName] [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
puts "Clock: [llength $::macro_clock_gates] macro clock gates held off the tree"

# CLOCK GATE SIZES
# The gates are sized before the tree, so that the tree builder balances their registers with the
# ungated ones. The SRAM gates drive one leaf buffer each, which post_cts.tcl adds.
source [file join [file dirname [file normalize [info script]]] clock_gate_sizes.tcl]
size_clock_gates [lmap item $::macro_clock_gates {lindex $item 2}]

source [file join [file dirname [file normalize [info script]]] region_legalize.tcl]
