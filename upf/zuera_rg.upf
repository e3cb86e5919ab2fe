set_design_top zuera_rg

# SUPPLIES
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

# POWER DOMAINS
create_power_domain PD_TOP -include_scope -supply {primary always_on}
create_power_domain PD_SW -elements {u_lane4 u_lane5 u_lane6 u_lane7} -supply {primary switched}

# VDD_SW is switched off the block by the board regulator, so the block holds no power switch.

# POWER STATES
# Supply ports at the voltages of the SS, TT and FF corners
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_SW -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {ON 0.00}

create_pst zuera_rg_states -supplies {VDD VDD_SW VSS}
add_pst_state lanes_on -pst zuera_rg_states -state {ON ON ON}
add_pst_state lanes_off -pst zuera_rg_states -state {ON OFF ON}

add_power_state always_on -state {ON -supply_expr {power == FULL_ON && ground == FULL_ON} -simstate NORMAL}
add_power_state switched -state {ON -supply_expr {power == FULL_ON && ground == FULL_ON} -simstate NORMAL} \
    -state {OFF -supply_expr {power == OFF && ground == FULL_ON} -simstate CORRUPT}

# BOUNDARY
# The inputs of lanes 4 to 7 are received on VDD_SW. Their ready outputs leave through the clamps
# and the reset mask, both on VDD.
set_port_attributes -ports {lane4_valid lane4_data lane5_valid lane5_data lane6_valid lane6_data lane7_valid lane7_data} \
    -receiver_supply switched
set_port_attributes -ports {lane4_ready lane5_ready lane6_ready lane7_ready} -driver_supply always_on

# ISOLATION
# The clamps are written in the RTL: AND2 cells in u_power on VDD, one on every signal that leaves the lanes
# and the domain's scan output, with the inverted clamp enable on the second input. Nothing is to be inserted.
set_isolation lanes_clamped -domain PD_SW -applies_to outputs -clamp_value 0 \
    -isolation_supply_set always_on -isolation_signal u_power/clamp_enable -isolation_sense high \
    -location parent
use_interface_cell lanes_clamps -strategy lanes_clamped -domain PD_SW -lib_cells {AND2x2_ASAP7_75t_R}
