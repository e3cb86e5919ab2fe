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

write_db $::env(ECO_OUTPUT)
