# REGISTER BRIDGE
# The bridge holds its payload from request to acknowledge and passes only the request and the acknowledge
# through synchronizers, so every path between the two clocks is bounded to one core_clk period, not timed to an edge.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# No hold check between asynchronous clocks: the synchronizers and the held payload cover any edge alignment.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# ASYNCHRONOUS INPUTS
# The power request and both resets come without a clock and reach only synchronizer flops (resets at their
# asynchronous pins), so only the wire to those flops is bounded, to one core_clk period.
set asynchronous_inputs [get_ports {sw_off_req core_rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $asynchronous_inputs

# Hold and removal at the synchronizers are not checked against an input that has no clock.
set_false_path -hold -from $asynchronous_inputs

# SCAN ENABLE
# scan_en changes only while the clocks are stopped between shift and capture, so its paths to the scan
# flops of both clocks and to the scan outputs are bounded to one 10 ns shift cycle, not timed to an edge.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
