{
  "top": "scatter_classifier",
  "files": [
    "build/f130/src/rtl/sc_pkg.sv",
    "build/f130/src/rtl/axi_registers.sv",
    "build/f130/src/rtl/background.sv",
    "build/f130/src/rtl/blob_table.sv",
    "build/f130/src/rtl/clock_gate.sv",
    "build/f130/src/rtl/filter_tree.sv",
    "build/f130/src/rtl/filter_window.sv",
    "build/f130/src/rtl/frame_settings.sv",
    "build/f130/src/rtl/histogram_update.sv",
    "build/f130/src/rtl/input_stage.sv",
    "build/f130/src/rtl/matched_filter.sv",
    "build/f130/src/rtl/median_scan.sv",
    "build/f130/src/rtl/record_queue.sv",
    "build/f130/src/rtl/reset_sync.sv",
    "build/f130/src/rtl/revision_tie.sv",
    "build/f130/src/rtl/run_tracker.sv",
    "build/f130/src/rtl/segmenter.sv",
    "build/f130/src/rtl/size_antilog_table.sv",
    "build/f130/src/rtl/size_estimator.sv",
    "build/f130/src/rtl/size_log_table.sv",
    "build/f130/src/rtl/sram_2p_512x32.sv",
    "build/f130/src/rtl/sweep_control.sv",
    "build/f130/src/rtl/tdi_accumulator.sv",
    "build/f130/src/rtl/scatter_classifier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.69,
      "target_ns": 7.69
    },
    {
      "port": "axi_clk",
      "period_ns": 15.38,
      "target_ns": 15.38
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
      "build/f130/src/tb/scatter_classifier_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/f130/src/tests/cases"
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
  "model": "build/f130/src/model/scatter_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "f130/constraints/func.sdc"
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
