foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# PATHS THROUGH THE USED SPARES
# Setup and hold slack of the worst path through each used gate's output, and into and out of
# each used flop
set mode $::env(MODE)
set corner $::env(CORNER)
set rows {}
set stream [open $::env(USED_CSV)]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string match gate,* $line]} {
    continue
  }
  lassign [split $line ,] gate kind group instance pin net
  if {($kind eq "flop" && $pin eq "D") || ($kind ne "flop" && $pin eq "Y")} {
    lappend rows [list $gate $kind $instance $pin]
  }
}
close $stream
if {[llength $rows] == 0} {
  error "no used spare in $::env(USED_CSV)"
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {[get_property [lindex $paths 0] slack]}]
}

set worst_setup 1e9
set worst_hold 1e9
foreach row $rows {
  lassign $row gate kind instance pin
  set target [get_pins $instance/$pin]
  if {$kind eq "flop"} {
    set through [list -to $target]
  } else {
    set through [list -through $target]
  }
  set setup [worst max {*}$through]
  set hold [worst min {*}$through]
  if {$setup eq "" || $hold eq ""} {
    error "no timed path through $instance/$pin ($gate)"
  }
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts [format "fix_path %s %s %s %s setup %.1f hold %.1f" $mode $corner $gate $instance $setup $hold]
  if {$kind eq "flop"} {
    set clock_pin [get_pins $instance/CLK]
    set setup [worst max -from $clock_pin]
    set hold [worst min -from $clock_pin]
    if {$setup eq "" || $hold eq ""} {
      error "no timed path from $instance/CLK ($gate)"
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts [format "fix_path %s %s %s_out %s setup %.1f hold %.1f" $mode $corner $gate $instance $setup $hold]
  }
}
puts [format "fix_paths %s %s %d setup_wns %.1f hold_wns %.1f" $mode $corner [llength $rows] $worst_setup $worst_hold]
