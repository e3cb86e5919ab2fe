set flow_dir [file dirname [file normalize [info script]]]

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source [file join $flow_dir parasitics.tcl]
set_dont_use $::env(DONT_USE_CELLS)

proc slack {side} {
  with_output_to_variable text {report_worst_slack $side -digits 2}
  return [lindex [regexp -all -inline -- {-?[0-9]+\.?[0-9]*} $text] end]
}

# The extraction goes through a SPEF file read for each corner, as the final reports read it.
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  puts [format "ECO: setup %.1f ps, hold %.1f ps" [slack -max] [slack -min]]
}

# MACRO CLOCK BUFFERS
# Each SRAM clock pin hangs on a copy of the driver of the nearest register leaf, which the clock
# tree step sets beside that driver. Where several macros share one leaf, the copies pile up with
# the driver at the end of a row by the macro column, and on R5 four of them made the deepest VSS
# drop of the block (17.9 mV at the west arm's middle column, F5). Each copy moves halfway to its
# macro's clock pin. Every other cell stays where it is, and only the nets of the moved copies are
# routed again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved {}
foreach inst [$block getInsts] {
  if {![string match macro_clock_buffer_* [$inst getName]]} {
    continue
  }
  set pin ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    utl::error FLW 912 "[$inst getName] drives no macro clock pin."
  }
  set box [$pin getBBox]
  lassign [$inst getLocation] x y
  lappend moved [list $inst [expr {round(($x + ([$box xMin] + [$box xMax]) / 2.0) / 2.0)}] \
    [expr {round(($y + ([$box yMin] + [$box yMax]) / 2.0) / 2.0)}]]
}
remove_fillers
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach item $moved {
  lassign $item inst x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
foreach item $moved {
  lassign $item inst
  lassign [$inst getLocation] x y
  puts [format "ECO: %s at (%.2f, %.2f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# TIMING ON THE EXTRACTED ROUTES
extract

# REPAIR
# A round runs where an end misses the flow's margins on the extracted routes, and aims at them.
# Only the cells it adds or resizes are placed and routed again.
if {[slack -max] < $::env(SETUP_SLACK_MARGIN) || [slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  source [file join $flow_dir region_legalize.tcl]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC) -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  extract
} else {
  puts "ECO: every end meets the margins, the routed design stays as it is"
}

# POWER RECOVERY
# An outline whose cancel burst stands near its power goal sets POWER_RECOVERY, the share of paths
# whose setup slack above POWER_SLACK may go to smaller and slower cells. Hold only gains from it,
# and a round of repair follows where an end misses the flow's margins.
if {[info exists ::env(POWER_RECOVERY)] && $::env(POWER_RECOVERY) ne ""} {
  source [file join $flow_dir region_legalize.tcl]
  remove_fillers
  global_route -start_incremental
  repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(POWER_SLACK) -verbose
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC) -verbose 1
  filler_placement $::env(FILL_CELLS)
  check_placement
  extract
  if {[slack -max] < $::env(SETUP_SLACK_MARGIN) || [slack -min] < $::env(HOLD_SLACK_MARGIN)} {
    source [file join $flow_dir region_legalize.tcl]
    remove_fillers
    global_route -start_incremental
    repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC) -verbose 1
    filler_placement $::env(FILL_CELLS)
    check_placement
    extract
  }
}

# SPARE FLOPS
# The chains, the tree and the repairs have wired the spare flops by now, so they join the other
# spares under dont_touch for the metal-only fixes to come.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "ECO: $kept spare flops kept from later changes"

write_db $::env(ECO_OUTPUT)
