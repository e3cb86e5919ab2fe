# REGISTER PORT
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs

set register_outputs [get_ports {csr_ack csr_rdata[*] csr_error}]
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs
