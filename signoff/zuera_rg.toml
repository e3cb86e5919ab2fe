include = "signoff/zuera_rg.limits.toml"
design = "design.json"

[files]
synth = "build/synth/zuera_rg.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["lane*_data[32]", "lane*_data[33]", "lane*_data[34]", "lane*_data[35]", "lane*_data[36]", "lane*_data[37]", "lane*_data[38]", "lane*_data[39]", "lane*_data[40]", "lane*_data[41]", "lane*_data[42]", "lane*_data[43]", "lane*_data[44]", "lane*_data[45]", "lane*_data[46]"]
reason = "bits 46 to 32 of the fill record are reserved and ignored"

# BUMPS
# Feed points on the M9 straps under each bump's pad, as the floorplan places them
[power]
sources.VDD = [
    ["M9", 18.5, 64],
    ["M9", 18.5, 70],
    ["M9", 18.5, 76],
    ["M9", 20, 64],
    ["M9", 20, 70],
    ["M9", 20, 76],
    ["M9", 21.5, 64],
    ["M9", 21.5, 70],
    ["M9", 21.5, 76],
    ["M9", 18.5, 164],
    ["M9", 18.5, 170],
    ["M9", 18.5, 176],
    ["M9", 20, 164],
    ["M9", 20, 170],
    ["M9", 20, 176],
    ["M9", 21.5, 164],
    ["M9", 21.5, 170],
    ["M9", 21.5, 176],
    ["M9", 68.5, 14],
    ["M9", 68.5, 20],
    ["M9", 68.5, 26],
    ["M9", 70, 14],
    ["M9", 70, 20],
    ["M9", 70, 26],
    ["M9", 71.5, 14],
    ["M9", 71.5, 20],
    ["M9", 71.5, 26],
    ["M9", 68.5, 114],
    ["M9", 68.5, 120],
    ["M9", 68.5, 126],
    ["M9", 70, 114],
    ["M9", 70, 120],
    ["M9", 70, 126],
    ["M9", 71.5, 114],
    ["M9", 71.5, 120],
    ["M9", 71.5, 126],
    ["M9", 118.5, 64],
    ["M9", 118.5, 70],
    ["M9", 118.5, 76],
    ["M9", 120, 64],
    ["M9", 120, 70],
    ["M9", 120, 76],
    ["M9", 121.5, 64],
    ["M9", 121.5, 70],
    ["M9", 121.5, 76],
    ["M9", 168.5, 14],
    ["M9", 168.5, 20],
    ["M9", 168.5, 26],
    ["M9", 170, 14],
    ["M9", 170, 20],
    ["M9", 170, 26],
    ["M9", 171.5, 14],
    ["M9", 171.5, 20],
    ["M9", 171.5, 26],
]
sources.VDD_SW = [
    ["M9", 18.5, 14],
    ["M9", 18.5, 20],
    ["M9", 18.5, 26],
    ["M9", 20, 14],
    ["M9", 20, 20],
    ["M9", 20, 26],
    ["M9", 21.5, 14],
    ["M9", 21.5, 20],
    ["M9", 21.5, 26],
]
sources.VSS = [
    ["M9", 13.5, 114],
    ["M9", 13.5, 120],
    ["M9", 13.5, 126],
    ["M9", 23.5, 114],
    ["M9", 23.5, 120],
    ["M9", 23.5, 126],
    ["M9", 15, 114],
    ["M9", 15, 120],
    ["M9", 15, 126],
    ["M9", 25, 114],
    ["M9", 25, 120],
    ["M9", 25, 126],
    ["M9", 16.5, 114],
    ["M9", 16.5, 120],
    ["M9", 16.5, 126],
    ["M9", 26.5, 114],
    ["M9", 26.5, 120],
    ["M9", 26.5, 126],
    ["M9", 63.5, 64],
    ["M9", 63.5, 70],
    ["M9", 63.5, 76],
    ["M9", 73.5, 64],
    ["M9", 73.5, 70],
    ["M9", 73.5, 76],
    ["M9", 65, 64],
    ["M9", 65, 70],
    ["M9", 65, 76],
    ["M9", 75, 64],
    ["M9", 75, 70],
    ["M9", 75, 76],
    ["M9", 66.5, 64],
    ["M9", 66.5, 70],
    ["M9", 66.5, 76],
    ["M9", 76.5, 64],
    ["M9", 76.5, 70],
    ["M9", 76.5, 76],
    ["M9", 63.5, 164],
    ["M9", 63.5, 170],
    ["M9", 63.5, 176],
    ["M9", 73.5, 164],
    ["M9", 73.5, 170],
    ["M9", 73.5, 176],
    ["M9", 65, 164],
    ["M9", 65, 170],
    ["M9", 65, 176],
    ["M9", 75, 164],
    ["M9", 75, 170],
    ["M9", 75, 176],
    ["M9", 66.5, 164],
    ["M9", 66.5, 170],
    ["M9", 66.5, 176],
    ["M9", 76.5, 164],
    ["M9", 76.5, 170],
    ["M9", 76.5, 176],
    ["M9", 113.5, 14],
    ["M9", 113.5, 20],
    ["M9", 113.5, 26],
    ["M9", 123.5, 14],
    ["M9", 123.5, 20],
    ["M9", 123.5, 26],
    ["M9", 115, 14],
    ["M9", 115, 20],
    ["M9", 115, 26],
    ["M9", 125, 14],
    ["M9", 125, 20],
    ["M9", 125, 26],
    ["M9", 116.5, 14],
    ["M9", 116.5, 20],
    ["M9", 116.5, 26],
    ["M9", 126.5, 14],
    ["M9", 126.5, 20],
    ["M9", 126.5, 26],
    ["M9", 163.5, 64],
    ["M9", 163.5, 70],
    ["M9", 163.5, 76],
    ["M9", 173.5, 64],
    ["M9", 173.5, 70],
    ["M9", 173.5, 76],
    ["M9", 165, 64],
    ["M9", 165, 70],
    ["M9", 165, 76],
    ["M9", 175, 64],
    ["M9", 175, 70],
    ["M9", 175, 76],
    ["M9", 166.5, 64],
    ["M9", 166.5, 70],
    ["M9", 166.5, 76],
    ["M9", 176.5, 64],
    ["M9", 176.5, 70],
    ["M9", 176.5, 76],
]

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
