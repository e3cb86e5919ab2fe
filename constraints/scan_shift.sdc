set constraints [file dirname [file normalize [info script]]]

# PERIODS AND BUDGETS
set core_period 10000
set reg_period 10000
set lane_budget [expr {0.4 * $core_period}]
set link_budget [expr {0.4 * $core_period}]

source [file join $constraints clocks.sdc]

# MODE
# Test mode opens the clamps and the clock gates. scan_en stays free, so that this mode times the shift
# paths, the capture paths and scan_en's own paths to every scan flop, which no other mode reaches.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints boundary.sdc]
source [file join $constraints lanes.sdc]
source [file join $constraints links.sdc]
source [file join $constraints register_port.sdc]
source [file join $constraints control.sdc]
source [file join $constraints crossings.sdc]
