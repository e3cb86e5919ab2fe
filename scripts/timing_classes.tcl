# Setup slack of one mode at one corner under a bound (0 by default, the misses), by the unit that
# captures it. It reads a placed database (parasitics estimated from placement) or a routed one
# with its SPEF, and judges nothing.

# DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  source $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(MODE_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# CLASSES
# A clock gate's enable is its own class, whatever unit holds the gate. Paths from a macro's read
# data are kept apart from the rest of their bank.
proc endpoint_class {path} {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set start [get_full_name [get_property $path startpoint]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    return "clock gate enables"
  }
  if {[regexp {^u_bank[0-9]+\.u_(closed|open|window)_ram} $start]} {
    return "macro read data"
  }
  switch -regexp -- $name {
    {^u_lane[0-9]+\.u_queue\.} { return "lane queues" }
    {^u_lane[0-9]+\.} { return "lane registers" }
    {^u_bank[0-9]+\.u_multiplier\.} { return "multipliers" }
    {^u_bank[0-9]+\.u_fill_queue\.} { return "bank fill queues" }
    {^u_bank[0-9]+\.} { return "bank control" }
    {^u_threshold\.} { return "threshold unit" }
    {^u_(crossbar|arbiter)\.} { return "crossbar" }
    {^u_cancel\.} { return "cancel sequencer" }
    {^u_regs\.} { return "register file" }
    default { return "other" }
  }
}

# ENDPOINTS UNDER THE BOUND
set bound [expr {[info exists ::env(SLACK_BOUND)] ? $::env(SLACK_BOUND) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $bound]
set count {}
set worst {}
foreach path $paths {
  set class [endpoint_class $path]
  set slack [get_property $path slack]
  dict incr count $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}

puts [format "mode %s corner %s wns %.1f ps tns %.1f ps, %d endpoints under %s ps" $::env(MODE) $::env(CORNER) \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [llength $paths] $bound]
if {[llength $paths] > 0} {
  foreach class [lsort [dict keys $count]] {
    lassign [dict get $worst $class] slack start end
    puts [format "class %-20s %5d endpoints, worst %7.1f ps  %s -> %s" "$class," [dict get $count $class] \
      $slack $start $end]
  }
}
