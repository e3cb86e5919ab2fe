foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# ENDPOINT SLACK ON EACH EXTRACTION
# The same endpoints are timed on the flow's parasitics and on sign-off's, which differ in the
# via resistances they take. Each line gives the endpoint and its slack.
set side [expr {$::env(CORNER) eq "slow" ? "max" : "min"}]
foreach {name spef} [list flow $::env(FLOW_SPEF) signoff $::env(SIGNOFF_SPEF)] {
  read_spef $spef
  set stream [open $::env(OUT_DIR)/${name}_$::env(MODE)_$::env(CORNER).txt w]
  foreach path [find_timing_paths -path_delay $side -group_path_count $::env(ENDPOINTS) -endpoint_path_count 1 -sort_by_slack] {
    puts $stream [format "%s %.2f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $stream
}
