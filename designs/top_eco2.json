{
  "top": "noosa_top",
  "files": [
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/clock_mux.sv",
    "build/eco2/src/rtl/clock_forward.sv",
    "build/eco2/src/rtl/sram_256x64.sv",
    "build/eco2/src/rtl/sram_256x32.sv",
    "build/eco2/src/rtl/noosa_ingress.sv",
    "build/eco2/src/rtl/noosa_qm.sv",
    "build/eco2/src/rtl/noosa_sched.sv",
    "build/eco2/src/rtl/noosa_egress.sv",
    "build/eco2/src/rtl/noosa_slice.sv",
    "build/eco2/src/rtl/noosa_xbar.sv",
    "build/eco2/src/rtl/noosa_alloc.sv",
    "build/eco2/src/rtl/noosa_cfg.sv",
    "build/eco2/src/rtl/noosa_clkrst.sv",
    "views/noosa_pll_stub.v",
    "build/eco2/src/rtl/noosa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "ref_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "noosa_tb",
    "files": [
      "views/noosa_pll_bench_pkg.sv",
      "views/noosa_pll_model.sv",
      "build/eco2/src/tb/noosa_tb_pkg.sv",
      "build/eco2/src/tb/noosa_tb_seq.sv",
      "build/eco2/src/tb/noosa_link_partner.sv",
      "build/eco2/src/tb/noosa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=uniform",
      "+test=hotspot",
      "+test=withhold",
      "+test=config",
      "+test=errors",
      "+test=churn",
      "+test=reset_pin",
      "+test=reset_soft",
      "+test=reset_lock",
      "+test=partner",
      "+test=pool"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/noosa_ref.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "noosa_pll", "noosa_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/top.sdc"]},
  "goal": {"figure": "bench_packets_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Virtual Channels Hardware Support in Switches in Relation to NoC Costs, Functions and Features"]}
}
