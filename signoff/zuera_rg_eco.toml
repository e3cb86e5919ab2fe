include = ["signoff/zuera_rg.limits.toml", "signoff/zuera_rg.bumps.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/zuera_rg.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# RELEASE 1.5 BASE LAYERS
# The fix starts from the rebuilt 1.5 final layout, which the build has held to the release's
# base-layer digest.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.6 is made in metal alone, with spare cells, on the release 1.5 base layers"

# POWER
# The cancel burst's bound of 70 pJ a cycle at 909 ps, derived in the specification's power
# section (Power at peak load).
[[goal]]
figure = "power_mw"
max = 77

# GOALS OF THE FIX
# No cell of 1.5 is added, removed, resized or moved: the fix rewires spares in metal.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The first full run of this configuration (L2) rerouted 62 nets: the 61 that the fix rewires and
# one that the router moved beside them. A fifth more allows for the router moving a neighbour
# where a wire lands in a crowded spot: 62 * 1.2 = 74.
[[goal]]
figure = "nets_rerouted"
max = 74

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "func_sw_off"
sdc = ["constraints/func_sw_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.transfer_request*", "u_csr.core_acknowledge*", "sw_off_req"]
reason = "the bridge's request and acknowledge and the board's power request each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.transfer_write*", "u_csr.transfer_addr*", "u_csr.transfer_wdata*", "u_csr.reply_rdata*", "u_csr.reply_error*"]
reason = "payload and reply are held from request to acknowledge and are taken only under the synchronized handshake"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "func_sw_off"]
reason = "each reset is asserted asynchronously and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["scan_shift"]
reason = "the reset synchronizers stay out of the scan chains, so in shift the raw resets still reach only their reset pins"
