{
  "top": "noosa_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_forward.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/noosa_ingress.sv",
    "rtl/noosa_qm.sv",
    "rtl/noosa_sched.sv",
    "rtl/noosa_egress.sv",
    "rtl/noosa_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "port_en", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "noosa_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/clock_mux.sv",
      "rtl/noosa_xbar.sv",
      "rtl/noosa_alloc.sv",
      "rtl/noosa_cfg.sv",
      "rtl/noosa_clkrst.sv",
      "views/noosa_pll_stub.v",
      "rtl/noosa_top.sv",
      "views/noosa_pll_bench_pkg.sv",
      "views/noosa_pll_model.sv",
      "tb/noosa_tb_pkg.sv",
      "tb/noosa_tb_seq.sv",
      "tb/noosa_link_partner.sv",
      "tb/noosa_tb.sv"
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
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "model/noosa_ref.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "mk/flow_slice.mk", "sdc": ["constraints/slice.sdc"]},
  "goal": {"figure": "bench_packets_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Virtual Channels Hardware Support in Switches in Relation to NoC Costs, Functions and Features"]}
}
