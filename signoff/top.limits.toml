# Noosa-EXP top: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift"]
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["link*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [50.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.noosa_pll = 2.1

[[goal]]
figure = "bench_packets_per_kcycle"
min = 500

# Outline at RTL freeze, from the 50% slice utilization
[[goal]]
figure = "die_area_um2"
max = 177500
