{
  "top": "rdc",
  "files": [
    "build/rdc-parity/source/rtl/rdc_pkg.sv",
    "build/rdc-parity/source/rtl/rdc_coef_pkg.sv",
    "build/rdc-parity/source/rtl/rdc.sv",
    "build/rdc-parity/source/rtl/rdc_apb_bridge.sv",
    "build/rdc-parity/source/rtl/rdc_clock_gate.sv",
    "build/rdc-parity/source/rtl/rdc_drain.sv",
    "build/rdc-parity/source/rtl/rdc_drain_queue.sv",
    "build/rdc-parity/source/rtl/rdc_ingest.sv",
    "build/rdc-parity/source/rtl/rdc_ingest_amplitude.sv",
    "build/rdc-parity/source/rtl/rdc_predictor.sv",
    "build/rdc-parity/source/rtl/rdc_regs.sv",
    "build/rdc-parity/source/rtl/rdc_relock.sv",
    "build/rdc-parity/source/rtl/rdc_relock_acs.sv",
    "build/rdc-parity/source/rtl/rdc_relock_branch.sv",
    "build/rdc-parity/source/rtl/rdc_relock_correlator.sv",
    "build/rdc-parity/source/rtl/rdc_relock_decide.sv",
    "build/rdc-parity/source/rtl/rdc_relock_divider.sv",
    "build/rdc-parity/source/rtl/rdc_relock_fit.sv",
    "build/rdc-parity/source/rtl/rdc_relock_pattern.sv",
    "build/rdc-parity/source/rtl/rdc_relock_restore.sv",
    "build/rdc-parity/source/rtl/rdc_replay.sv",
    "build/rdc-parity/source/rtl/rdc_replay_lane.sv",
    "build/rdc-parity/source/rtl/rdc_replay_window.sv",
    "build/rdc-parity/source/rtl/rdc_reset_sync.sv",
    "build/rdc-parity/source/rtl/rdc_scan_output.sv",
    "build/rdc-parity/source/rtl/rdc_sram_1r1w.sv",
    "build/rdc-parity/source/rtl/rdc_sram_sp.sv",
    "build/rdc-parity/source/rtl/rdc_sync2.sv",
    "build/rdc-parity/source/rtl/rdc_xbar.sv",
    "build/rdc-parity/source/rtl/rdc_xbar_bank_station.sv",
    "build/rdc-parity/source/rtl/rdc_xbar_cluster.sv",
    "build/rdc-parity/source/rtl/rdc_xbar_hub.sv"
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
      "build/rdc-parity/source/model/rdc_ref_pkg.sv",
      "build/rdc-parity/source/tb/rdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drain_latency,boundary,parity_banks",
      "+test=lane_latency,parity_live",
      "+test=replay_timing,parity_idle_lane",
      "+test=core_reset,parity_reset",
      "+test=apb_reset,parity_irq",
      "+test=frequency,parity_meet",
      "+test=stream_end,overrun,parity_inject",
      "+test=erasure,parity_saturate",
      "+test=aborted_status",
      "+test=recovery_status,drop_request,no_defect_late_limit",
      "+test=phase_step,parity_field,parity_check_en"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rdc-parity/source/model/rdc_ref_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rdc-parity/rdc_func.sdc"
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
