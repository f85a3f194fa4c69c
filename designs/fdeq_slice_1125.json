{
  "top": "fdeq_slice",
  "files": [
    "rtl/fdeq_pkg.sv",
    "rtl/fdeq_reg_pkg.sv",
    "rtl/fdeq_clock_gate.sv",
    "rtl/fdeq_sync.sv",
    "rtl/fdeq_reset_sync.sv",
    "rtl/fdeq_sram_256x64.sv",
    "rtl/fdeq_sf_banks.sv",
    "rtl/fdeq_sf_filter.sv",
    "rtl/fdeq_sf_update.sv",
    "rtl/fdeq_sf_tap_access.sv",
    "rtl/fdeq_subfilter.sv",
    "rtl/fdeq_ingress.sv",
    "rtl/fdeq_history.sv",
    "rtl/fdeq_err_ingress.sv",
    "rtl/fdeq_combiner.sv",
    "rtl/fdeq_core_access.sv",
    "rtl/fdeq_ctrl.sv",
    "rtl/fdeq_apb_regs.sv",
    "rtl/fdeq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdeq_slice_tb",
    "files": [
      "model/fdeq_model_pkg.sv",
      "tb/fdeq_slice_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=taps",
      "+test=frames",
      "+test=review",
      "+test=modes",
      "+test=resets",
      "+test=apb_reset",
      "+test=dual_reset +seed=1",
      "+test=dual_reset +seed=2",
      "+test=dual_reset +seed=3",
      "+test=core_reset_access",
      "+test=out_sat"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fdeq_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fdeq_subfilter"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdeq_slice/config.mk",
    "sdc": [
      "constraints/fdeq_slice_1125.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
