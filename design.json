{
  "top": "qce_top",
  "files": [
    "rtl/qce_sync.sv",
    "rtl/qce_rst_sync.sv",
    "rtl/qce_clock_gate.sv",
    "rtl/qce_sram_256x128.sv",
    "rtl/qce_sram_256x64.sv",
    "rtl/qce_eng_imp.sv",
    "rtl/qce_eng_win.sv",
    "rtl/qce_eng_ack.sv",
    "rtl/qce_eng_ctx.sv",
    "rtl/qce_eng_inq.sv",
    "rtl/qce_eng_tx.sv",
    "rtl/qce_eng_out.sv",
    "rtl/qce_engine.sv",
    "rtl/qce_ev_dist.sv",
    "rtl/qce_res_merge.sv",
    "rtl/qce_cph_if.sv",
    "rtl/qce_regs.sv",
    "rtl/qce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "qce_tb",
    "files": [
      "tb/qce_ref_pkg.sv",
      "tb/qce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=order +seed=3",
      "+test=window +seed=4",
      "+test=impairment +seed=5",
      "+test=cipher +seed=6",
      "+test=backpressure +seed=7",
      "+test=random_start,registers +seed=8",
      "+test=core_reset,apb_reset +seed=9",
      "+test=reset_sweep +seed=11",
      "+test=fairness +seed=13",
      "+test=engine_rate,ack_rate,ack_latency +seed=14"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/qce_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "qce_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qce_top.mk",
    "sdc": [
      "flow/qce_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Generator of pseudorandom binary sets of a given weight (thesis, Kyiv Polytechnic Institute, 2019)"
    ]
  }
}
