# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
