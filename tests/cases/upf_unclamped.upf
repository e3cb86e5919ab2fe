set_design_top zuera_rg

create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

create_supply_set always_on -function {power VDD} -function {ground VSS}
create_supply_set switched -function {power VDD_SW} -function {ground VSS}

create_power_domain PD_TOP -include_scope -supply {primary always_on}
create_power_domain PD_SW -elements {u_lane4 u_lane5 u_lane6 u_lane7} -supply {primary switched}

# The switched rail is never declared off, and the isolation has no clamp value.
add_port_state VDD -state {ON 0.70}
add_port_state VDD_SW -state {ON 0.70}
add_port_state VSS -state {ON 0.00}
create_pst zuera_rg_states -supplies {VDD VDD_SW VSS}
add_pst_state lanes_on -pst zuera_rg_states -state {ON ON ON}

set_isolation lanes_clamped -domain PD_SW -applies_to outputs \
    -isolation_supply_set always_on -isolation_signal u_power/clamp_enable -isolation_sense high \
    -location parent
