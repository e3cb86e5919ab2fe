foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(SPEF)

# CONSTRAINTS
# The functional mode as sign-off reads it, with port budgets from the mean clock arrival.
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# PORT GROUPS
# Worst setup and hold slack of the paths from or to each group, in ps, with the path that gives it.
set groups {
  lane_inputs     from {lane*_valid lane*_data*}
  lane_ready      to   {lane*_ready}
  link_outputs    to   {link*_valid link*_last link*_data*}
  credit_inputs   from {link*_credit}
  register_inputs from {csr_req csr_write csr_addr* csr_wdata*}
  register_outputs to  {csr_ack csr_rdata* csr_error}
}

# The reserved record bits 46:32 of every lane are a group of their own.
set reserved {}
for {set lane 0} {$lane < 8} {incr lane} {
  for {set bit 32} {$bit < 47} {incr bit} {
    lappend reserved "lane${lane}_data\[$bit\]"
  }
}
lappend groups reserved_inputs from $reserved
foreach {name side patterns} $groups {
  set line [format "ports %s %s %-16s %4d" $::env(CORNER) $::env(MODE) $name [llength [get_ports $patterns]]]
  foreach delay {max min} {
    set paths [find_timing_paths -$side [get_ports $patterns] -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] != 1} {
      error "no $delay path $side the $name ports"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    append line [format "  %s %8.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    set worst($name,$delay) "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
  puts $line
  puts "  setup: $worst($name,max)"
  puts "  hold:  $worst($name,min)"
}
