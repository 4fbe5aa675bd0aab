{
  "top": "scatter_classifier",
  "files": [
    "rtl/sc_pkg.sv",
    "rtl/axi_registers.sv",
    "rtl/background.sv",
    "rtl/blob_table.sv",
    "rtl/clock_gate.sv",
    "rtl/filter_tree.sv",
    "rtl/filter_window.sv",
    "rtl/frame_settings.sv",
    "rtl/histogram_update.sv",
    "rtl/input_stage.sv",
    "rtl/matched_filter.sv",
    "rtl/median_scan.sv",
    "rtl/record_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/run_tracker.sv",
    "rtl/segmenter.sv",
    "rtl/size_antilog_table.sv",
    "rtl/size_estimator.sv",
    "rtl/size_log_table.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sweep_control.sv",
    "rtl/tdi_accumulator.sv",
    "rtl/scatter_classifier.sv"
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
      "tb/scatter_classifier_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/scatter_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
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