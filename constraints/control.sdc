# POWER HANDSHAKE
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports sw_off_ack]
set_output_delay {*}$core_outside -min 0 [get_ports sw_off_ack]

# TEST
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs

# SCAN CHAINS
# Chain 0 holds the reg_clk flops and the other chains the core_clk flops.
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_outside -max [expr {0.4 * $reg_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[0]}]
