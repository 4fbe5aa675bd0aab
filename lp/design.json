{
  "top": "scatter_classifier_lp",
  "files": [
    "build/lp/src/rtl/sc_pkg.sv",
    "build/lp/src/rtl/axi_registers.sv",
    "build/lp/src/rtl/background.sv",
    "build/lp/src/rtl/blob_table.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/filter_tree.sv",
    "build/lp/src/rtl/filter_window.sv",
    "build/lp/src/rtl/frame_settings.sv",
    "build/lp/src/rtl/histogram_update.sv",
    "build/lp/src/rtl/input_stage.sv",
    "build/lp/src/rtl/matched_filter.sv",
    "build/lp/src/rtl/median_scan.sv",
    "build/lp/src/rtl/record_queue.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/revision_tie.sv",
    "build/lp/src/rtl/run_tracker.sv",
    "build/lp/src/rtl/segmenter.sv",
    "build/lp/src/rtl/size_antilog_table.sv",
    "build/lp/src/rtl/size_estimator.sv",
    "build/lp/src/rtl/size_log_table.sv",
    "build/lp/src/rtl/sram_2p_512x32.sv",
    "build/lp/src/rtl/sram_1p_256x64.sv",
    "build/lp/src/rtl/sweep_control.sv",
    "build/lp/src/rtl/tdi_accumulator.sv",
    "build/lp/src/rtl/scatter_classifier_lp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "axi_clk",
      "period_ns": 17.02,
      "target_ns": 17.02
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scatter_classifier_tb",
    "files": [
      "build/lp/src/tb/scatter_classifier_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=backpressure +backpressure=50 +gaps=20 +seed=1",
      "+case=backpressure +backpressure=85 +gaps=5 +seed=2",
      "+case=histogram",
      "+case=frames",
      "+case=overflow",
      "+case=framing +gaps=10 +seed=3",
      "+case=core_reset",
      "+case=axi_reset",
      "+case=axi",
      "+case=axi +backpressure=40 +seed=4",
      "+case=kernel_w4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/lp/src/model/scatter_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
