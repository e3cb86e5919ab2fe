set constraints [file dirname [file normalize [info script]]]

# PERIODS AND BUDGETS
set core_period 909
set reg_period 10000
set lane_budget 450
set link_budget 350

source [file join $constraints clocks.sdc]

# MODE
# Functional mode holds the test bypasses of clamps and clock gates off.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that the shift paths get their hold repair in the same run.
if {![info exists ::free_scan_enable] || !$::free_scan_enable} {
    # Functional mode holds scan shift off.
    set_case_analysis 0 [get_ports scan_en]
}

source [file join $constraints boundary.sdc]
source [file join $constraints lanes.sdc]
source [file join $constraints links.sdc]
source [file join $constraints register_port.sdc]
source [file join $constraints control.sdc]
source [file join $constraints crossings.sdc]
