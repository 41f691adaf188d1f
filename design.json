{
  "top": "pwc_top",
  "files": [
    "rtl/pwc_pkg.sv",
    "rtl/pwc_reset_sync.sv",
    "rtl/pwc_sync.sv",
    "rtl/pwc_clock_gate.sv",
    "rtl/pwc_sram_256x128.sv",
    "rtl/pwc_sram_64x256.sv",
    "rtl/pwc_sram_rf64x64.sv",
    "rtl/pwc_sram_rf32x46.sv",
    "rtl/pwc_rr_arbiter.sv",
    "rtl/pwc_walker.sv",
    "rtl/pwc_walker_pool.sv",
    "rtl/pwc_xbar.sv",
    "rtl/pwc_intake.sv",
    "rtl/pwc_bank.sv",
    "rtl/pwc_snoop.sv",
    "rtl/pwc_fill.sv",
    "rtl/pwc_invq.sv",
    "rtl/pwc_ring.sv",
    "rtl/pwc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pwc_tb",
    "files": [
      "tb/pwc_ref_model.sv",
      "tb/pwc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_layout",
      "+test=latency",
      "+test=fills",
      "+test=snoops",
      "+test=ordering",
      "+test=config",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=replacement"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pwc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "walk_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
