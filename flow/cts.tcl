set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own that reaches them well ahead of the
# registers. Their clock pins leave the clock while the tree is built, and post_cts.tcl hangs
# them on leaves of the register tree.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "Clock: [llength $::macro_clock_pins] macro clock pins held off the tree"

source [file join [file dirname [file normalize [info script]]] region_legalize.tcl]
