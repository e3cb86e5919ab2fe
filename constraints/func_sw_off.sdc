set constraints [file dirname [file normalize [info script]]]

# PERIODS AND BUDGETS
set core_period 909
set reg_period 10000
set lane_budget 450
set link_budget 350

source [file join $constraints clocks.sdc]

# MODE
# Functional mode holds scan shift and the test bypasses of clamps and clock gates off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# SWITCHED DOMAIN OFF
# Every clamp of the switched lanes is closed and the domain's clock gate is shut. Both are held on the cells'
# own pins, which the flat layout keeps under their names.
set_case_analysis 0 [get_pins u_power.u_clamp_*/B]
set_case_analysis 0 [get_pins u_power.u_domain_clock_gate.u_icg/ENA]

source [file join $constraints boundary.sdc]
source [file join $constraints lanes.sdc]
source [file join $constraints links.sdc]
source [file join $constraints register_port.sdc]
source [file join $constraints control.sdc]
source [file join $constraints crossings.sdc]
