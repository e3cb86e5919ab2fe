create_clock -name core_clk -period 1000 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
source /opt/signoff/sdc.tcl
set_input_delay -clock core_clk -reference_pin [get_pins u_lane0.u_input_valid/CLK] -max 450 [get_ports lane0_valid]
set_input_delay -clock core_clk -reference_pin [get_pins u_lane0.u_input_valid/CLK] -min 0 [get_ports lane0_valid]
