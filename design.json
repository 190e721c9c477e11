{
  "top": "ul_track_pc",
  "files": [
    "rtl/sram_1024x64.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x48.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/apb_registers.sv",
    "rtl/config_crossing.sv",
    "rtl/memory_test.sv",
    "rtl/finger_tracker.sv",
    "rtl/pilot_stats.sv",
    "rtl/command_arbiter.sv",
    "rtl/peak_picker.sv",
    "rtl/path_manager.sv",
    "rtl/sir_estimator.sv",
    "rtl/outer_loop.sv",
    "rtl/ul_track_pc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.645,
      "target_ns": 9.645
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ul_track_pc_tb",
    "files": [
      "tb/ul_track_pc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=generation",
      "+test=outer_loop",
      "+test=backpressure",
      "+test=sir_peaks",
      "+test=sir_sweep",
      "+test=paths",
      "+test=tpc_alternate",
      "+test=walk_fold_read",
      "+test=walk_fold_write"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ul_track_pc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ul_track_pc.sdc",
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
