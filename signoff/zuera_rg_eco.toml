include = ["signoff/zuera_rg.limits.toml", "signoff/zuera_rg.bumps.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/zuera_rg.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"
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

# FROZEN 1.1 LAYOUT
[frozen]
start = "build/flow/final.def"
keep = ["pins", "outline", "placement"]
reason = "release 1.2 is a functional ECO on the routed 1.1 layout"

# GOALS OF THE ECO
# No cell of 1.1 moves, goes or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Synthesis of the patched RTL has 61 cells more than that of 1.1 (50,053 against 49,992). The
# layout adds to that one input buffer for each of the 120 reserved pins, as the flow gives every
# input, and up to three hold cells a lane: 61 + 120 + 24 = 205.
[[goal]]
figure = "cells_added"
max = 205

# Each added cell drives one new net. Of the 1.1 nets, the 120 pins' nets gain their receivers,
# and each lane rewires up to seven: up to three nets of the reject rule, the valid bit's
# complement, the clock leaf, the scan enable and the chain link. The router may also move a
# neighbouring wire for one net in ten of those: (205 + 120 + 56) * 1.1 = 419.
[[goal]]
figure = "nets_rerouted"
max = 419
