include = ["signoff/zuera_rg_512.limits.toml", "signoff/zuera_rg_512.bumps.toml"]
design = "build/rg512/design.json"

[files]
synth = "build/rg512/synth/zuera_rg.v"
def = "build/rg512/flow/final.def"
gds = "build/rg512/flow/final.gds"

# PORTS OF THE 1.6 FUNCTION
# The derivative changes the memories, the outline and the pin sides, not the ports, so its ports
# # are those of the release 1.2 abstract that the L keeps. The start is that abstract without its
# 64x64 register files, a macro that the derivative does not read.
[frozen]
start = "signoff/zuera_rg_release_1_2_ports.def"
keep = ["ports"]
reason = "the 512-underlying derivative is the release 1.6 function with larger banks, with its ports, in another outline"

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

# The register file's model comes with the derivative's patch, so it is read from the patched copy.
[[macro]]
name = "fakeregfile_128x64"
model = ["build/rg512/src/tb/macros/fakeregfile_128x64.v"]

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
