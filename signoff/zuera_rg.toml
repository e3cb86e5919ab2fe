include = ["signoff/zuera_rg.limits.toml", "signoff/zuera_rg.bumps.toml"]
# The L holds the release 1.6 function: the base sources with the patches of eco/patches, which
# make eco-src applies to a copy under build/.
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/zuera_rg.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# RELEASE 1.2 ABSTRACT
# Ports, pin shapes, die and core stay those of release 1.2, written from its final layout by
# scripts/pins_outline_def.py.
[frozen]
start = "signoff/zuera_rg_release_1_2.def"
keep = ["ports", "pins", "outline", "placement"]
reason = "the abstract that chip integration holds is release 1.2's"

# POWER
# The cancel burst's bound of 70 pJ a cycle at 909 ps, derived in the specification's power
# section (Power at peak load).
[[goal]]
figure = "power_mw"
max = 77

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
