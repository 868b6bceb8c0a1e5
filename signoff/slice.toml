# Noosa-EXP port slice sign-off
include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/slice/synth.v"
def = "build/slice/7_route.def"
gds = "build/slice/noosa_slice.gds"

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

# The queue manager's assertions (design review, differences D2 and D4, and the free list's
# surviving mutants), each seen to catch a planted fault
[[fault]]
name = "late_tail_free"
patch = "tests/faults/late_tail_free.patch"
fails = "bench"

[[fault]]
name = "late_held_write"
patch = "tests/faults/late_held_write.patch"
fails = "bench"

[[fault]]
name = "clear_decode_inverted"
patch = "tests/faults/clear_decode_inverted.patch"
fails = "bench"

[[fault]]
name = "search_bit_stuck"
patch = "tests/faults/search_bit_stuck.patch"
fails = "bench"

# A partner reset with its own open in flight (design review, P6)
[[fault]]
name = "response_lost_on_partner_reset"
patch = "tests/faults/response_lost_on_partner_reset.patch"
fails = "bench"

# The configuration credit after a malformed configuration packet (design review, P1)
[[fault]]
name = "malformed_config_credit"
patch = "tests/faults/malformed_config_credit.patch"
fails = "bench"

# A quiesce one core cycle short, seen in the lead of up over the core reset with the
# reference clock at the core period (design review, S3)
[[fault]]
name = "short_quiesce"
patch = "tests/faults/short_quiesce.patch"
fails = "bench"
