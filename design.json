{
  "top": "lambro_ce",
  "files": [
    "rtl/lce_pkg.sv",
    "rtl/lce_clock_gate.sv",
    "rtl/lce_gated_register.sv",
    "rtl/lce_sync.sv",
    "rtl/lce_reset_sync.sv",
    "rtl/lce_sram_512x32.sv",
    "rtl/lce_sram_256x64.sv",
    "rtl/lce_sram_256x32.sv",
    "rtl/lce_bist.sv",
    "rtl/lce_reference.sv",
    "rtl/lce_lag_lane.sv",
    "rtl/lce_correlator.sv",
    "rtl/lce_capture.sv",
    "rtl/lce_picker.sv",
    "rtl/lce_gram.sv",
    "rtl/lce_solver_lane.sv",
    "rtl/lce_reciprocal.sv",
    "rtl/lce_pivot_multiplier.sv",
    "rtl/lce_solver.sv",
    "rtl/lce_slope_divider.sv",
    "rtl/lce_interp.sv",
    "rtl/lce_apb_core.sv",
    "rtl/lce_apb.sv",
    "rtl/lce_sequencer.sv",
    "rtl/lambro_ce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lambro_ce_tb",
    "files": [
      "tb/lambro_ce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=compressed",
      "+test=odd_start",
      "+test=singular",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=backpressure",
      "+test=bist",
      "+test=late",
      "+test=config_race",
      "+test=missed",
      "+test=apb_phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lce_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lambro_ce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_estimate_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
