# Noosa-EXP port slice sign-off, ECO 1: saturating error counters on the released layout
include = "signoff/slice.limits.toml"
design = "designs/slice_eco1.json"

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/slice/7_route.def"
gds = "build/eco1/slice/noosa_slice.gds"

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

# ECO start: the rebuilt release 1.0 slice
[frozen]
start = "build/slice/7_route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
    "_29370_", "_29371_", "_29372_", "_29373_", "_29375_", "_29376_", "_29377_", "_29379_",
    "_29380_", "_29381_", "_29383_", "_29384_", "_29385_", "_29387_", "_29388_", "_29389_",
    "_29391_", "_29392_", "_29394_", "_29395_", "_29396_", "_29398_", "_29399_", "_29400_",
    "_29401_", "_29402_", "_29403_", "_29405_", "_29406_", "_29408_", "_29409_", "_29410_",
    "_29412_", "_29413_", "_29414_", "_29416_", "_29417_", "_29418_", "_29419_", "_29421_",
    "_29422_", "_29423_", "_29424_", "_29425_", "_29427_", "_29428_", "_29429_", "_29430_",
    "_29431_", "_29434_", "_29435_", "_29436_", "_29437_", "_29439_", "_29440_", "_29441_",
    "_29443_", "_29444_", "_29445_", "_29447_", "_29448_", "_29449_", "_29451_", "_29452_",
    "_29453_", "_29455_", "_29456_", "_29458_", "_29459_", "_29460_", "_29462_", "_29463_",
    "_29464_", "_29465_", "_29466_", "_29467_", "_29468_", "_29469_", "_29470_", "_29471_",
    "_29473_", "_29474_", "_29475_", "_29476_", "_29477_", "_29478_", "_29480_", "_29481_",
    "_29482_", "_29483_", "_29485_", "_29486_", "_29487_", "_29488_", "_29490_", "_29491_",
    "_29492_", "_29493_", "_29494_", "_29495_", "_29497_", "_29498_",
]
reason = "ECO 1 replaces the next-state logic of bad_count and unknown_count: the listed cells are the released gates of that logic that the patched logic no longer uses, removed by the ECO stage (its report, eco_report.txt)"

[[goal]]
figure = "cells_moved"
max = 0

# At most the 147 cells of the changed registers' fan-in cones in the patched synthesis
[[goal]]
figure = "cells_added"
max = 147

[[goal]]
figure = "cells_resized"
max = 0

# The counter of release 1.0 under the ECO bench
[[fault]]
name = "wrapping_error_counters"
patch = "tests/faults/eco1_wrapping_counters.patch"
build = "make eco1-src"
fails = "bench"

# A clearing write that meets an increment, under the ECO bench's counter checks at the slice ports
[[fault]]
name = "increment_wins"
patch = "tests/faults/eco1_increment_wins.patch"
build = "make eco1-src"
fails = "bench"

# An increment of TX that wins over a clearing write, under the ECO bench's TX checks
[[fault]]
name = "tx_increment_wins"
patch = "tests/faults/eco1_tx_increment_wins.patch"
build = "make eco1-src"
fails = "bench"

# An increment of BAD or UNKNOWN below 0xFFFF that wins over a clearing write, while the clear
# still wins at 0xFFFF, under the ECO bench's check of a clear below 0xFFFF
[[fault]]
name = "increment_wins_below_max"
patch = "tests/faults/eco1_increment_wins_below_max.patch"
build = "make eco1-src"
fails = "bench"
