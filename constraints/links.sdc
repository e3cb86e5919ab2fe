# CREDIT LINKS
set link_inputs [get_ports link*_credit]
set_input_delay {*}$core_outside -max $link_budget $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs

set link_outputs [get_ports {link*_valid link*_last link*_data[*]}]
set_output_delay {*}$core_outside -max $link_budget $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs
