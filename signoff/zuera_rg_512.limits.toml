kind = "block"
kit = "asap7"
cells = 110000                         # ceiling: twice the planned 55,000

[limits]
ir_drop_pct = 2.4                      # 3% at 1.25 times peak load; static drop is linear in current

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Peak load is the cancel burst with all eight lanes streaming
[power]
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

# No macro_mw: sign-off adds it on top of each SRAM's own Liberty power, which at the
# workload's activity already exceeds the 3 mW (256x64) and 2 mW (64x64) estimates

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "func_sw_off"]
period_ns = 0.909                      # 1.1 GHz speed grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "func_sw_off", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# PORT BUDGETS
[[timing.port]]
name = ["lane*"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["link*"]
modes = ["func", "func_sw_off"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["csr_*"]
modes = ["func", "func_sw_off", "scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func", "func_sw_off"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_fills_per_kcycle"
min = 3200

[[goal]]
figure = "bench_fill_to_cancel_cycles"
max = 14

# Rectangle of the 512-underlying derivative, sized for 52% starting utilization and its bump sites: about 271.8 x 128.5 um
[[goal]]
figure = "die_area_um2"
max = 35000
