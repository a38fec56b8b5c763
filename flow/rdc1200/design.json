{
  "top": "rdc",
  "files": [
    "build/eco18/source/rtl/rdc_pkg.sv",
    "build/eco18/source/rtl/rdc_coef_pkg.sv",
    "build/eco18/source/rtl/rdc.sv",
    "build/eco18/source/rtl/rdc_apb_bridge.sv",
    "build/eco18/source/rtl/rdc_clock_gate.sv",
    "build/eco18/source/rtl/rdc_drain.sv",
    "build/eco18/source/rtl/rdc_drain_queue.sv",
    "build/eco18/source/rtl/rdc_ingest.sv",
    "build/eco18/source/rtl/rdc_ingest_amplitude.sv",
    "build/eco18/source/rtl/rdc_predictor.sv",
    "build/eco18/source/rtl/rdc_regs.sv",
    "build/eco18/source/rtl/rdc_relock.sv",
    "build/eco18/source/rtl/rdc_relock_acs.sv",
    "build/eco18/source/rtl/rdc_relock_branch.sv",
    "build/eco18/source/rtl/rdc_relock_correlator.sv",
    "build/eco18/source/rtl/rdc_relock_decide.sv",
    "build/eco18/source/rtl/rdc_relock_divider.sv",
    "build/eco18/source/rtl/rdc_relock_fit.sv",
    "build/eco18/source/rtl/rdc_relock_pattern.sv",
    "build/eco18/source/rtl/rdc_relock_restore.sv",
    "build/eco18/source/rtl/rdc_replay.sv",
    "build/eco18/source/rtl/rdc_replay_lane.sv",
    "build/eco18/source/rtl/rdc_replay_window.sv",
    "build/eco18/source/rtl/rdc_reset_sync.sv",
    "build/eco18/source/rtl/rdc_scan_output.sv",
    "build/eco18/source/rtl/rdc_sram_1r1w.sv",
    "build/eco18/source/rtl/rdc_sram_sp.sv",
    "build/eco18/source/rtl/rdc_sync2.sv",
    "build/eco18/source/rtl/rdc_xbar.sv",
    "build/eco18/source/rtl/rdc_xbar_bank_station.sv",
    "build/eco18/source/rtl/rdc_xbar_cluster.sv",
    "build/eco18/source/rtl/rdc_xbar_hub.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/eco18/source/model/rdc_ref_pkg.sv",
      "build/eco18/source/tb/rdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain_latency,boundary",
      "+test=lane_latency",
      "+test=replay_timing",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=frequency",
      "+test=stream_end,overrun",
      "+test=erasure",
      "+test=aborted_status",
      "+test=recovery_status,drop_request,no_defect_late_limit",
      "+test=phase_step"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco18/source/model/rdc_ref_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rdc1200/rdc_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Architecture SoC-FPGA pour la mesure temps r\u00e9el par traitement d'image"
    ]
  }
}
