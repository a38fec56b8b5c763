{
  "top": "rdc",
  "files": [
    "rtl/rdc_pkg.sv",
    "rtl/rdc_coef_pkg.sv",
    "rtl/rdc.sv",
    "rtl/rdc_apb_bridge.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_drain.sv",
    "rtl/rdc_drain_queue.sv",
    "rtl/rdc_ingest.sv",
    "rtl/rdc_ingest_amplitude.sv",
    "rtl/rdc_predictor.sv",
    "rtl/rdc_regs.sv",
    "rtl/rdc_relock.sv",
    "rtl/rdc_relock_acs.sv",
    "rtl/rdc_relock_branch.sv",
    "rtl/rdc_relock_correlator.sv",
    "rtl/rdc_relock_decide.sv",
    "rtl/rdc_relock_divider.sv",
    "rtl/rdc_relock_fit.sv",
    "rtl/rdc_relock_pattern.sv",
    "rtl/rdc_relock_restore.sv",
    "rtl/rdc_replay.sv",
    "rtl/rdc_replay_lane.sv",
    "rtl/rdc_replay_window.sv",
    "rtl/rdc_reset_sync.sv",
    "rtl/rdc_scan_output.sv",
    "rtl/rdc_sram_1r1w.sv",
    "rtl/rdc_sram_sp.sv",
    "rtl/rdc_sync2.sv",
    "rtl/rdc_xbar.sv",
    "rtl/rdc_xbar_bank_station.sv",
    "rtl/rdc_xbar_cluster.sv",
    "rtl/rdc_xbar_hub.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rdc_tb",
    "files": [
      "model/rdc_ref_pkg.sv",
      "tb/rdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain_latency",
      "+test=lane_latency",
      "+test=replay_timing",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=frequency",
      "+test=stream_end",
      "+test=overrun",
      "+test=erasure",
      "+test=boundary"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rdc_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rdc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Architecture SoC-FPGA pour la mesure temps réel par traitement d'image"
    ]
  }
}
