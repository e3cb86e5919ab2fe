source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, but the tree is routed on the middle layers,
# and M5 has about 19.
set_wire_rc -clock -layer M5

# SUPPLY LAYERS
# The kit gives M8 and M9 no resistance, which stops the grid analysis of the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
