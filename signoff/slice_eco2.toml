# Noosa-EXP port slice sign-off, ECO 2: no receive credit in the cycle after a partner reset starts,
# on the release 1.1 layout
include = "signoff/slice.limits.toml"
design = "designs/slice_eco2.json"

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/slice/7_route.def"
gds = "build/eco2/slice/noosa_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice.sdc"]

# Port budgets: the top's own path is taken off its link budget, and each spine path shares
# one cycle between a slice register and a top register
[[timing.port]]
name = ["rx_valid", "rx_data*", "rx_ctrl*", "tx_credit", "partner_up"]
input_ns = [0.0, 0.485]

[[timing.port]]
name = ["rx_credit", "rx_credit_tag*", "tx_valid", "tx_data*", "tx_ctrl*", "up"]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["xo_valid", "xo_data*", "req_valid", "req_dest*", "crd_valid", "crd_src*", "cfg_up_valid", "cfg_up_data*", "cfg_rdata*"]
output_ns = [0.0, 0.926]

[[timing.port]]
name = ["xi_valid", "xi_data*", "xi_src*"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["gnt_valid", "gnt_dest*", "avail*", "cfg_up_ack", "rst_n"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["cfg_sel", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_rsp_valid", "cfg_rsp_data*", "slice_id*"]
input_ns = [0.0, 0.600]

# A scan input takes at least 30 ps from the top's buffer and wire as its hold budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [3.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# The PLL's committed views equal a fresh build from their generator (make pll-views)
[[rebuilt]]
committed = "views/noosa_pll*.lef"
built = "build/pll_views/noosa_pll*.lef"

[[rebuilt]]
committed = "views/noosa_pll_*.lib"
built = "build/pll_views/noosa_pll_*.lib"

# The top's bench runs the slice in place, beside the PLL's behavioural model
[[macro]]
name = "noosa_pll"
lef = "views/noosa_pll.lef"
lib = { slow = "views/noosa_pll_ss.lib", typical = "views/noosa_pll_tt.lib", fast = "views/noosa_pll_ff.lib" }
model = ["views/noosa_pll_bench_pkg.sv", "views/noosa_pll_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and two chains are stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[13]", "cfg_wdata[14]"]
reason = "the shared configuration write bus is 16 bits wide, and the slice's registers take bits 15 and 12:0 of a connection write only"

# port_en has no clock, but it reaches no register of the slice: it only gates up, rx_credit
# and tx_valid behind their registers, under a bounded delay in the SDC, so it is no crossing.

[power]
mode = "func"

# ECO start: the rebuilt release 1.1 slice
[frozen]
start = "build/eco1/slice/7_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_39503_"]
reason = "ECO 2 replaces the next-state logic of the receive credit register u_qm.rx_credit: the listed cell is the release 1.1 gate of that logic that the patched logic no longer uses, removed by the ECO stage (its report, eco_report.txt)"

[[goal]]
figure = "cells_moved"
max = 0

# At most the 252 cells of the changed register's fan-in cone in the patched synthesis
[[goal]]
figure = "cells_added"
max = 252

[[goal]]
figure = "cells_resized"
max = 0

# The receive credit register of release 1.1, loaded at an edge that samples partner_up low,
# under the ECO bench's partner resets of one cycle
[[fault]]
name = "unmended_credit"
patch = "tests/faults/eco2_unmended_credit.patch"
build = "make eco2-src"
fails = "bench"

# The faults of ECO 1, on the release 1.2 sources: its checks still bite
[[fault]]
name = "wrapping_error_counters"
patch = "tests/faults/eco1_wrapping_counters.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
name = "increment_wins"
patch = "tests/faults/eco1_increment_wins.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
name = "tx_increment_wins"
patch = "tests/faults/eco1_tx_increment_wins.patch"
build = "make eco2-src"
fails = "bench"

[[fault]]
name = "increment_wins_below_max"
patch = "tests/faults/eco1_increment_wins_below_max.patch"
build = "make eco2-src"
fails = "bench"
