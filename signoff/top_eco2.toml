# Noosa-EXP top sign-off, ECO 2: the released top with the ECO 2 slice
include = "signoff/top.limits.toml"
design = "designs/top_eco2.json"

# The slice views come from ECO 2 on the release 1.1 slice
[vars]
slice = "build/eco2/slice"

[files]
synth = "build/top/synth/noosa_top.v"
def = "build/eco2/top/6_final.def"
gds = "build/eco2/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top.sdc"]
vars = { TOP_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/top.sdc"]
vars = { TOP_MODE = "shift" }

[[macro]]
name = "noosa_slice"
lef = "$slice/noosa_slice.lef"
gds = "$slice/noosa_slice.gds"
lib = { slow = "$slice/noosa_slice_ss.lib", typical = "$slice/noosa_slice_tt.lib", fast = "$slice/noosa_slice_ff.lib" }

# The PLL's committed views equal a fresh build from their generator (make pll-views)
[[rebuilt]]
committed = "views/noosa_pll*.lef"
built = "build/pll_views/noosa_pll*.lef"

[[rebuilt]]
committed = "views/noosa_pll_*.lib"
built = "build/pll_views/noosa_pll_*.lib"

[[macro]]
name = "noosa_pll"
lef = "views/noosa_pll.lef"
lib = { slow = "views/noosa_pll_ss.lib", typical = "views/noosa_pll_tt.lib", fast = "views/noosa_pll_ff.lib" }
model = ["views/noosa_pll_bench_pkg.sv", "views/noosa_pll_model.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# Crossings between the reference and core domains
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.soft_reset_request", "u_clkrst.pll_request"]
to = ["u_clkrst.u_soft_request_sync.first_stage", "u_clkrst.u_pll_request_sync.first_stage"]
modes = ["func"]
reason = "soft reset and PLL control requests from the core domain into the reference domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clkrst.pll_ack"]
to = ["u_clkrst.u_pll_ack_sync.first_stage"]
modes = ["func"]
reason = "PLL control acknowledge from the reference domain into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_clkrst.pll_held_data"]
modes = ["func"]
reason = "PLL control word, held while its request crosses and loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_clkrst.div_reg", "u_clkrst.trim_reg", "u_clkrst.bypass_reg"]
to = ["u_clkrst.pll_ctrl"]
modes = ["func"]
reason = "PLL control read back, loaded only while no write is in flight (pll_busy low after the synchronized acknowledge)"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.soft_reset_active"]
modes = ["func"]
reason = "soft reset asserts the core reset synchronizer asynchronously and is released through it"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_pll/LOCK"]
to = ["u_clkrst.u_lock_sync.first_stage"]
reason = "PLL lock is asynchronous; synchronized for the status register"

[[crossing]]
scheme = "reset"
from = ["u_pll/LOCK"]
to = ["u_clkrst.u_core_reset_sync.first_stage", "u_clkrst.u_core_reset_sync.q"]
modes = ["func"]
reason = "loss of lock asserts the core reset asynchronously; release goes through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester holds rst_n high while shifting, and test_mode masks lock and soft reset from the core reset"

# In shift both test clock multiplexers pass scan_clk alone. Each is built with a consensus term that
# still joins ref_clk or the PLL output, though test_mode = 1 keeps them from changing the output, so
# the search finds a second clock on the reference registers where the layout has one.
[[crossing]]
scheme = "other"
from = ["u_cfg.soft_reset_request", "u_clkrst.pll_request", "u_clkrst.pll_held_data", "u_clkrst.pll_ack",
        "u_clkrst.soft_reset_active", "u_pll/CLK_OUT"]
modes = ["shift"]
reason = "every register runs on scan_clk in shift; ref_clk and CLK_OUT reach the multiplexer outputs only through a consensus term that test_mode = 1 holds still"

[[crossing]]
scheme = "other"
from = ["u_pll/LOCK"]
to = ["u_clkrst.u_core_reset_sync.first_stage", "u_clkrst.u_core_reset_sync.q"]
modes = ["shift"]
reason = "in test mode the core reset synchronizer takes rst_n alone: test_mode = 1 masks lock out of its clear"

# The top's own scan chains 16 and 17 are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains 16 and 17 of the top are added in the layout; the RTL ties scan_out[17:16] low"

# ECO start: the rebuilt release 1.0 top, of which the top keeps every cell and wire
[frozen]
start = "build/top/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "ECO 2 changes the slices alone; the top takes their new layout and timing views"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# The receive credit register of release 1.1, loaded at an edge that samples partner_up low,
# under the ECO bench's partner resets of one cycle at the top's pins
[[fault]]
name = "unmended_credit"
patch = "tests/faults/eco2_unmended_credit.patch"
build = "make eco2-src"
fails = "bench"

# Bump feed points, written by flow/top/bumps.py from the power grid's DEF
# 116 VDD and 97 VSS bumps at a 40 um pitch a rail, 16 um pads
[power]
mode = "func"
sources.VDD = [["M9", 11.08, 14.0], ["M9", 11.08, 20.0], ["M9", 11.08, 26.0], ["M9", 11.08, 54.0], ["M9", 11.08, 60.0], ["M9", 11.08, 66.0], ["M9", 11.08, 94.0], ["M9", 11.08, 100.0], ["M9", 11.08, 106.0], ["M9", 11.08, 214.0], ["M9", 11.08, 220.0], ["M9", 11.08, 226.0], ["M9", 11.08, 254.0], ["M9", 11.08, 260.0], ["M9", 11.08, 266.0], ["M9", 11.08, 294.0], ["M9", 11.08, 300.0], ["M9", 11.08, 306.0], ["M9", 51.08, 14.0], ["M9", 51.08, 20.0], ["M9", 51.08, 26.0], ["M9", 51.08, 54.0], ["M9", 51.08, 60.0], ["M9", 51.08, 66.0], ["M9", 51.08, 94.0], ["M9", 51.08, 100.0], ["M9", 51.08, 106.0], ["M9", 51.08, 214.0], ["M9", 51.08, 220.0], ["M9", 51.08, 226.0], ["M9", 51.08, 254.0], ["M9", 51.08, 260.0], ["M9", 51.08, 266.0], ["M9", 51.08, 294.0], ["M9", 51.08, 300.0], ["M9", 51.08, 306.0], ["M9", 91.08, 14.0], ["M9", 91.08, 20.0], ["M9", 91.08, 26.0], ["M9", 91.08, 54.0], ["M9", 91.08, 60.0], ["M9", 91.08, 66.0], ["M9", 91.08, 94.0], ["M9", 91.08, 100.0], ["M9", 91.08, 106.0], ["M9", 91.08, 134.0], ["M9", 91.08, 140.0], ["M9", 91.08, 146.0], ["M9", 91.08, 174.0], ["M9", 91.08, 180.0], ["M9", 91.08, 186.0], ["M9", 91.08, 214.0], ["M9", 91.08, 220.0], ["M9", 91.08, 226.0], ["M9", 91.08, 254.0], ["M9", 91.08, 260.0], ["M9", 91.08, 266.0], ["M9", 91.08, 294.0], ["M9", 91.08, 300.0], ["M9", 91.08, 306.0], ["M9", 131.08, 14.0], ["M9", 131.08, 20.0], ["M9", 131.08, 26.0], ["M9", 131.08, 54.0], ["M9", 131.08, 60.0], ["M9", 131.08, 66.0], ["M9", 131.08, 94.0], ["M9", 131.08, 100.0], ["M9", 131.08, 106.0], ["M9", 131.08, 134.0], ["M9", 131.08, 140.0], ["M9", 131.08, 146.0], ["M9", 131.08, 174.0], ["M9", 131.08, 180.0], ["M9", 131.08, 186.0], ["M9", 131.08, 214.0], ["M9", 131.08, 220.0], ["M9", 131.08, 226.0], ["M9", 131.08, 254.0], ["M9", 131.08, 260.0], ["M9", 131.08, 266.0], ["M9", 131.08, 294.0], ["M9", 131.08, 300.0], ["M9", 131.08, 306.0], ["M9", 171.08, 14.0], ["M9", 171.08, 20.0], ["M9", 171.08, 26.0], ["M9", 171.08, 54.0], ["M9", 171.08, 60.0], ["M9", 171.08, 66.0], ["M9", 171.08, 94.0], ["M9", 171.08, 100.0], ["M9", 171.08, 106.0], ["M9", 171.08, 134.0], ["M9", 171.08, 140.0], ["M9", 171.08, 146.0], ["M9", 171.08, 174.0], ["M9", 171.08, 180.0], ["M9", 171.08, 186.0], ["M9", 171.08, 214.0], ["M9", 171.08, 220.0], ["M9", 171.08, 226.0], ["M9", 171.08, 254.0], ["M9", 171.08, 260.0], ["M9", 171.08, 266.0], ["M9", 171.08, 294.0], ["M9", 171.08, 300.0], ["M9", 171.08, 306.0], ["M9", 211.08, 14.0], ["M9", 211.08, 20.0], ["M9", 211.08, 26.0], ["M9", 211.08, 54.0], ["M9", 211.08, 60.0], ["M9", 211.08, 66.0], ["M9", 211.08, 94.0], ["M9", 211.08, 100.0], ["M9", 211.08, 106.0], ["M9", 211.08, 134.0], ["M9", 211.08, 140.0], ["M9", 211.08, 146.0], ["M9", 211.08, 174.0], ["M9", 211.08, 180.0], ["M9", 211.08, 186.0], ["M9", 211.08, 214.0], ["M9", 211.08, 220.0], ["M9", 211.08, 226.0], ["M9", 211.08, 254.0], ["M9", 211.08, 260.0], ["M9", 211.08, 266.0], ["M9", 211.08, 294.0], ["M9", 211.08, 300.0], ["M9", 211.08, 306.0], ["M9", 251.08, 14.0], ["M9", 251.08, 20.0], ["M9", 251.08, 26.0], ["M9", 251.08, 54.0], ["M9", 251.08, 60.0], ["M9", 251.08, 66.0], ["M9", 251.08, 94.0], ["M9", 251.08, 100.0], ["M9", 251.08, 106.0], ["M9", 251.08, 134.0], ["M9", 251.08, 140.0], ["M9", 251.08, 146.0], ["M9", 251.08, 174.0], ["M9", 251.08, 180.0], ["M9", 251.08, 186.0], ["M9", 251.08, 214.0], ["M9", 251.08, 220.0], ["M9", 251.08, 226.0], ["M9", 251.08, 254.0], ["M9", 251.08, 260.0], ["M9", 251.08, 266.0], ["M9", 251.08, 294.0], ["M9", 251.08, 300.0], ["M9", 251.08, 306.0], ["M9", 291.08, 14.0], ["M9", 291.08, 20.0], ["M9", 291.08, 26.0], ["M9", 291.08, 54.0], ["M9", 291.08, 60.0], ["M9", 291.08, 66.0], ["M9", 291.08, 94.0], ["M9", 291.08, 100.0], ["M9", 291.08, 106.0], ["M9", 291.08, 134.0], ["M9", 291.08, 140.0], ["M9", 291.08, 146.0], ["M9", 291.08, 174.0], ["M9", 291.08, 180.0], ["M9", 291.08, 186.0], ["M9", 291.08, 214.0], ["M9", 291.08, 220.0], ["M9", 291.08, 226.0], ["M9", 291.08, 254.0], ["M9", 291.08, 260.0], ["M9", 291.08, 266.0], ["M9", 291.08, 294.0], ["M9", 291.08, 300.0], ["M9", 291.08, 306.0], ["M9", 331.08, 14.0], ["M9", 331.08, 20.0], ["M9", 331.08, 26.0], ["M9", 331.08, 54.0], ["M9", 331.08, 60.0], ["M9", 331.08, 66.0], ["M9", 331.08, 94.0], ["M9", 331.08, 100.0], ["M9", 331.08, 106.0], ["M9", 331.08, 134.0], ["M9", 331.08, 140.0], ["M9", 331.08, 146.0], ["M9", 331.08, 174.0], ["M9", 331.08, 180.0], ["M9", 331.08, 186.0], ["M9", 331.08, 214.0], ["M9", 331.08, 220.0], ["M9", 331.08, 226.0], ["M9", 331.08, 254.0], ["M9", 331.08, 260.0], ["M9", 331.08, 266.0], ["M9", 331.08, 294.0], ["M9", 331.08, 300.0], ["M9", 331.08, 306.0], ["M9", 371.08, 14.0], ["M9", 371.08, 20.0], ["M9", 371.08, 26.0], ["M9", 371.08, 54.0], ["M9", 371.08, 60.0], ["M9", 371.08, 66.0], ["M9", 371.08, 94.0], ["M9", 371.08, 100.0], ["M9", 371.08, 106.0], ["M9", 371.08, 134.0], ["M9", 371.08, 140.0], ["M9", 371.08, 146.0], ["M9", 371.08, 174.0], ["M9", 371.08, 180.0], ["M9", 371.08, 186.0], ["M9", 371.08, 214.0], ["M9", 371.08, 220.0], ["M9", 371.08, 226.0], ["M9", 371.08, 254.0], ["M9", 371.08, 260.0], ["M9", 371.08, 266.0], ["M9", 371.08, 294.0], ["M9", 371.08, 300.0], ["M9", 371.08, 306.0], ["M9", 411.08, 14.0], ["M9", 411.08, 20.0], ["M9", 411.08, 26.0], ["M9", 411.08, 54.0], ["M9", 411.08, 60.0], ["M9", 411.08, 66.0], ["M9", 411.08, 94.0], ["M9", 411.08, 100.0], ["M9", 411.08, 106.0], ["M9", 411.08, 134.0], ["M9", 411.08, 140.0], ["M9", 411.08, 146.0], ["M9", 411.08, 174.0], ["M9", 411.08, 180.0], ["M9", 411.08, 186.0], ["M9", 411.08, 214.0], ["M9", 411.08, 220.0], ["M9", 411.08, 226.0], ["M9", 411.08, 254.0], ["M9", 411.08, 260.0], ["M9", 411.08, 266.0], ["M9", 411.08, 294.0], ["M9", 411.08, 300.0], ["M9", 411.08, 306.0], ["M9", 451.08, 14.0], ["M9", 451.08, 20.0], ["M9", 451.08, 26.0], ["M9", 451.08, 54.0], ["M9", 451.08, 60.0], ["M9", 451.08, 66.0], ["M9", 451.08, 94.0], ["M9", 451.08, 100.0], ["M9", 451.08, 106.0], ["M9", 451.08, 134.0], ["M9", 451.08, 140.0], ["M9", 451.08, 146.0], ["M9", 451.08, 174.0], ["M9", 451.08, 180.0], ["M9", 451.08, 186.0], ["M9", 451.08, 214.0], ["M9", 451.08, 220.0], ["M9", 451.08, 226.0], ["M9", 451.08, 254.0], ["M9", 451.08, 260.0], ["M9", 451.08, 266.0], ["M9", 451.08, 294.0], ["M9", 451.08, 300.0], ["M9", 451.08, 306.0], ["M9", 491.08, 14.0], ["M9", 491.08, 20.0], ["M9", 491.08, 26.0], ["M9", 491.08, 54.0], ["M9", 491.08, 60.0], ["M9", 491.08, 66.0], ["M9", 491.08, 94.0], ["M9", 491.08, 100.0], ["M9", 491.08, 106.0], ["M9", 491.08, 134.0], ["M9", 491.08, 140.0], ["M9", 491.08, 146.0], ["M9", 491.08, 174.0], ["M9", 491.08, 180.0], ["M9", 491.08, 186.0], ["M9", 491.08, 214.0], ["M9", 491.08, 220.0], ["M9", 491.08, 226.0], ["M9", 491.08, 254.0], ["M9", 491.08, 260.0], ["M9", 491.08, 266.0], ["M9", 491.08, 294.0], ["M9", 491.08, 300.0], ["M9", 491.08, 306.0], ["M9", 531.08, 14.0], ["M9", 531.08, 20.0], ["M9", 531.08, 26.0], ["M9", 531.08, 54.0], ["M9", 531.08, 60.0], ["M9", 531.08, 66.0], ["M9", 531.08, 94.0], ["M9", 531.08, 100.0], ["M9", 531.08, 106.0], ["M9", 531.08, 134.0], ["M9", 531.08, 140.0], ["M9", 531.08, 146.0], ["M9", 531.08, 174.0], ["M9", 531.08, 180.0], ["M9", 531.08, 186.0], ["M9", 531.08, 214.0], ["M9", 531.08, 220.0], ["M9", 531.08, 226.0], ["M9", 531.08, 254.0], ["M9", 531.08, 260.0], ["M9", 531.08, 266.0], ["M9", 531.08, 294.0], ["M9", 531.08, 300.0], ["M9", 531.08, 306.0], ["M9", 571.08, 14.0], ["M9", 571.08, 20.0], ["M9", 571.08, 26.0], ["M9", 571.08, 54.0], ["M9", 571.08, 60.0], ["M9", 571.08, 66.0], ["M9", 571.08, 94.0], ["M9", 571.08, 100.0], ["M9", 571.08, 106.0], ["M9", 571.08, 134.0], ["M9", 571.08, 140.0], ["M9", 571.08, 146.0], ["M9", 571.08, 174.0], ["M9", 571.08, 180.0], ["M9", 571.08, 186.0], ["M9", 571.08, 214.0], ["M9", 571.08, 220.0], ["M9", 571.08, 226.0], ["M9", 571.08, 254.0], ["M9", 571.08, 260.0], ["M9", 571.08, 266.0], ["M9", 571.08, 294.0], ["M9", 571.08, 300.0], ["M9", 571.08, 306.0]]
sources.VSS = [["M9", 2.1, 114.0], ["M9", 2.1, 120.0], ["M9", 2.1, 126.0], ["M9", 2.1, 154.0], ["M9", 2.1, 160.0], ["M9", 2.1, 166.0], ["M9", 31.08, 34.0], ["M9", 31.08, 40.0], ["M9", 31.08, 46.0], ["M9", 31.08, 74.0], ["M9", 31.08, 80.0], ["M9", 31.08, 86.0], ["M9", 31.08, 234.0], ["M9", 31.08, 240.0], ["M9", 31.08, 246.0], ["M9", 31.08, 274.0], ["M9", 31.08, 280.0], ["M9", 31.08, 286.0], ["M9", 71.08, 34.0], ["M9", 71.08, 40.0], ["M9", 71.08, 46.0], ["M9", 71.08, 74.0], ["M9", 71.08, 80.0], ["M9", 71.08, 86.0], ["M9", 71.08, 114.0], ["M9", 71.08, 120.0], ["M9", 71.08, 126.0], ["M9", 71.08, 154.0], ["M9", 71.08, 160.0], ["M9", 71.08, 166.0], ["M9", 71.08, 194.0], ["M9", 71.08, 200.0], ["M9", 71.08, 206.0], ["M9", 71.08, 234.0], ["M9", 71.08, 240.0], ["M9", 71.08, 246.0], ["M9", 71.08, 274.0], ["M9", 71.08, 280.0], ["M9", 71.08, 286.0], ["M9", 111.08, 34.0], ["M9", 111.08, 40.0], ["M9", 111.08, 46.0], ["M9", 111.08, 74.0], ["M9", 111.08, 80.0], ["M9", 111.08, 86.0], ["M9", 111.08, 114.0], ["M9", 111.08, 120.0], ["M9", 111.08, 126.0], ["M9", 111.08, 154.0], ["M9", 111.08, 160.0], ["M9", 111.08, 166.0], ["M9", 111.08, 194.0], ["M9", 111.08, 200.0], ["M9", 111.08, 206.0], ["M9", 111.08, 234.0], ["M9", 111.08, 240.0], ["M9", 111.08, 246.0], ["M9", 111.08, 274.0], ["M9", 111.08, 280.0], ["M9", 111.08, 286.0], ["M9", 151.08, 34.0], ["M9", 151.08, 40.0], ["M9", 151.08, 46.0], ["M9", 151.08, 74.0], ["M9", 151.08, 80.0], ["M9", 151.08, 86.0], ["M9", 151.08, 114.0], ["M9", 151.08, 120.0], ["M9", 151.08, 126.0], ["M9", 151.08, 154.0], ["M9", 151.08, 160.0], ["M9", 151.08, 166.0], ["M9", 151.08, 194.0], ["M9", 151.08, 200.0], ["M9", 151.08, 206.0], ["M9", 151.08, 234.0], ["M9", 151.08, 240.0], ["M9", 151.08, 246.0], ["M9", 151.08, 274.0], ["M9", 151.08, 280.0], ["M9", 151.08, 286.0], ["M9", 191.08, 34.0], ["M9", 191.08, 40.0], ["M9", 191.08, 46.0], ["M9", 191.08, 74.0], ["M9", 191.08, 80.0], ["M9", 191.08, 86.0], ["M9", 191.08, 114.0], ["M9", 191.08, 120.0], ["M9", 191.08, 126.0], ["M9", 191.08, 154.0], ["M9", 191.08, 160.0], ["M9", 191.08, 166.0], ["M9", 191.08, 194.0], ["M9", 191.08, 200.0], ["M9", 191.08, 206.0], ["M9", 191.08, 234.0], ["M9", 191.08, 240.0], ["M9", 191.08, 246.0], ["M9", 191.08, 274.0], ["M9", 191.08, 280.0], ["M9", 191.08, 286.0], ["M9", 231.08, 34.0], ["M9", 231.08, 40.0], ["M9", 231.08, 46.0], ["M9", 231.08, 74.0], ["M9", 231.08, 80.0], ["M9", 231.08, 86.0], ["M9", 231.08, 114.0], ["M9", 231.08, 120.0], ["M9", 231.08, 126.0], ["M9", 231.08, 154.0], ["M9", 231.08, 160.0], ["M9", 231.08, 166.0], ["M9", 231.08, 194.0], ["M9", 231.08, 200.0], ["M9", 231.08, 206.0], ["M9", 231.08, 234.0], ["M9", 231.08, 240.0], ["M9", 231.08, 246.0], ["M9", 231.08, 274.0], ["M9", 231.08, 280.0], ["M9", 231.08, 286.0], ["M9", 271.08, 34.0], ["M9", 271.08, 40.0], ["M9", 271.08, 46.0], ["M9", 271.08, 74.0], ["M9", 271.08, 80.0], ["M9", 271.08, 86.0], ["M9", 271.08, 114.0], ["M9", 271.08, 120.0], ["M9", 271.08, 126.0], ["M9", 271.08, 154.0], ["M9", 271.08, 160.0], ["M9", 271.08, 166.0], ["M9", 271.08, 194.0], ["M9", 271.08, 200.0], ["M9", 271.08, 206.0], ["M9", 271.08, 234.0], ["M9", 271.08, 240.0], ["M9", 271.08, 246.0], ["M9", 271.08, 274.0], ["M9", 271.08, 280.0], ["M9", 271.08, 286.0], ["M9", 311.08, 34.0], ["M9", 311.08, 40.0], ["M9", 311.08, 46.0], ["M9", 311.08, 74.0], ["M9", 311.08, 80.0], ["M9", 311.08, 86.0], ["M9", 311.08, 114.0], ["M9", 311.08, 120.0], ["M9", 311.08, 126.0], ["M9", 311.08, 154.0], ["M9", 311.08, 160.0], ["M9", 311.08, 166.0], ["M9", 311.08, 194.0], ["M9", 311.08, 200.0], ["M9", 311.08, 206.0], ["M9", 311.08, 234.0], ["M9", 311.08, 240.0], ["M9", 311.08, 246.0], ["M9", 311.08, 274.0], ["M9", 311.08, 280.0], ["M9", 311.08, 286.0], ["M9", 351.08, 34.0], ["M9", 351.08, 40.0], ["M9", 351.08, 46.0], ["M9", 351.08, 74.0], ["M9", 351.08, 80.0], ["M9", 351.08, 86.0], ["M9", 351.08, 114.0], ["M9", 351.08, 120.0], ["M9", 351.08, 126.0], ["M9", 351.08, 154.0], ["M9", 351.08, 160.0], ["M9", 351.08, 166.0], ["M9", 351.08, 194.0], ["M9", 351.08, 200.0], ["M9", 351.08, 206.0], ["M9", 351.08, 234.0], ["M9", 351.08, 240.0], ["M9", 351.08, 246.0], ["M9", 351.08, 274.0], ["M9", 351.08, 280.0], ["M9", 351.08, 286.0], ["M9", 391.08, 34.0], ["M9", 391.08, 40.0], ["M9", 391.08, 46.0], ["M9", 391.08, 74.0], ["M9", 391.08, 80.0], ["M9", 391.08, 86.0], ["M9", 391.08, 114.0], ["M9", 391.08, 120.0], ["M9", 391.08, 126.0], ["M9", 391.08, 154.0], ["M9", 391.08, 160.0], ["M9", 391.08, 166.0], ["M9", 391.08, 194.0], ["M9", 391.08, 200.0], ["M9", 391.08, 206.0], ["M9", 391.08, 234.0], ["M9", 391.08, 240.0], ["M9", 391.08, 246.0], ["M9", 391.08, 274.0], ["M9", 391.08, 280.0], ["M9", 391.08, 286.0], ["M9", 431.08, 34.0], ["M9", 431.08, 40.0], ["M9", 431.08, 46.0], ["M9", 431.08, 74.0], ["M9", 431.08, 80.0], ["M9", 431.08, 86.0], ["M9", 431.08, 114.0], ["M9", 431.08, 120.0], ["M9", 431.08, 126.0], ["M9", 431.08, 154.0], ["M9", 431.08, 160.0], ["M9", 431.08, 166.0], ["M9", 431.08, 194.0], ["M9", 431.08, 200.0], ["M9", 431.08, 206.0], ["M9", 431.08, 234.0], ["M9", 431.08, 240.0], ["M9", 431.08, 246.0], ["M9", 431.08, 274.0], ["M9", 431.08, 280.0], ["M9", 431.08, 286.0], ["M9", 471.08, 34.0], ["M9", 471.08, 40.0], ["M9", 471.08, 46.0], ["M9", 471.08, 74.0], ["M9", 471.08, 80.0], ["M9", 471.08, 86.0], ["M9", 471.08, 114.0], ["M9", 471.08, 120.0], ["M9", 471.08, 126.0], ["M9", 471.08, 154.0], ["M9", 471.08, 160.0], ["M9", 471.08, 166.0], ["M9", 471.08, 194.0], ["M9", 471.08, 200.0], ["M9", 471.08, 206.0], ["M9", 471.08, 234.0], ["M9", 471.08, 240.0], ["M9", 471.08, 246.0], ["M9", 471.08, 274.0], ["M9", 471.08, 280.0], ["M9", 471.08, 286.0], ["M9", 511.08, 34.0], ["M9", 511.08, 40.0], ["M9", 511.08, 46.0], ["M9", 511.08, 74.0], ["M9", 511.08, 80.0], ["M9", 511.08, 86.0], ["M9", 511.08, 114.0], ["M9", 511.08, 120.0], ["M9", 511.08, 126.0], ["M9", 511.08, 154.0], ["M9", 511.08, 160.0], ["M9", 511.08, 166.0], ["M9", 511.08, 194.0], ["M9", 511.08, 200.0], ["M9", 511.08, 206.0], ["M9", 511.08, 234.0], ["M9", 511.08, 240.0], ["M9", 511.08, 246.0], ["M9", 511.08, 274.0], ["M9", 511.08, 280.0], ["M9", 511.08, 286.0], ["M9", 551.08, 34.0], ["M9", 551.08, 40.0], ["M9", 551.08, 46.0], ["M9", 551.08, 74.0], ["M9", 551.08, 80.0], ["M9", 551.08, 86.0], ["M9", 551.08, 114.0], ["M9", 551.08, 120.0], ["M9", 551.08, 126.0], ["M9", 551.08, 154.0], ["M9", 551.08, 160.0], ["M9", 551.08, 166.0], ["M9", 551.08, 194.0], ["M9", 551.08, 200.0], ["M9", 551.08, 206.0], ["M9", 551.08, 234.0], ["M9", 551.08, 240.0], ["M9", 551.08, 246.0], ["M9", 551.08, 274.0], ["M9", 551.08, 280.0], ["M9", 551.08, 286.0]]
sources.VDDPLL = [["M8", 0.5, 133.41], ["M8", 0.5, 141.41], ["M8", 0.5, 149.41], ["M8", 0.5, 157.41], ["M8", 0.5, 165.41], ["M8", 0.5, 173.41]]
