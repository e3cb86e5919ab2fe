# The receiver of lane5_data[40] was left on VDD and out of PD_SW.
set_design_top zuera_rg
create_power_domain PD_TOP -include_scope -supply {primary always_on}
create_power_domain PD_SW -supply {primary switched} -elements {
    {\u_lane5.input_reserved$_DFF_P_ }
}
