# LANES
set lane_inputs [get_ports {lane*_valid lane*_data[*]}]
set_input_delay {*}$core_outside -max $lane_budget $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs

set lane_outputs [get_ports lane*_ready]
set_output_delay {*}$core_outside -max $lane_budget $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs
