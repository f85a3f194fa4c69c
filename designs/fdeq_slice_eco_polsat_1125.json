{
  "top": "fdeq_slice",
  "files": [
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_pkg.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_reg_pkg.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_clock_gate.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_sync.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_reset_sync.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_sram_256x64.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_sf_banks.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_sf_filter.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_sf_update.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_sf_tap_access.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_subfilter.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_ingress.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_history.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_err_ingress.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_combiner.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_core_access.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_ctrl.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_apb_regs.sv",
    "build/fdeq_slice_eco_polsat/source/rtl/fdeq_slice.sv"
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
      "build/fdeq_slice_eco_polsat/source/model/fdeq_model_pkg.sv",
      "build/fdeq_slice_eco_polsat/source/tb/fdeq_slice_tb.sv"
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
      "+test=out_sat+pol_sat"
    ]
  },
  "spec": "build/fdeq_slice_eco_polsat/source/doc/interface.rst",
  "model": "build/fdeq_slice_eco_polsat/source/model/fdeq_model_pkg.sv",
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
