{
  "top": "esno",
  "files": [
    "rtl/esno_pkg.sv",
    "rtl/cordic_iteration.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/sine_quarter_table.sv",
    "rtl/derotator.sv",
    "rtl/ring_detector.sv",
    "rtl/carrier_stage.sv",
    "rtl/cfg_decode.sv",
    "rtl/clock_gate.sv",
    "rtl/config_queue.sv",
    "rtl/constellation_table.sv",
    "rtl/context_ctrl.sv",
    "rtl/exp2_table.sv",
    "rtl/log2_table.sv",
    "rtl/log2_unit.sv",
    "rtl/normalizer.sv",
    "rtl/estimator.sv",
    "rtl/lane_input.sv",
    "rtl/moment_stage.sv",
    "rtl/record_queue.sv",
    "rtl/sram_256x64.sv",
    "rtl/farrow_coefficients.sv",
    "rtl/farrow_horner_step.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/gardner_detector.sv",
    "rtl/timing_stage.sv",
    "rtl/lane.sv",
    "rtl/report.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/result_fifo.sv",
    "rtl/wb_pipe.sv",
    "rtl/esno.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_hk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_hk_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esno_tb",
    "files": [
      "tb/esno_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=blocks",
      "+test=config",
      "+test=requests",
      "+test=rst_smp",
      "+test=rst_hk",
      "+test=levels",
      "+test=minlen",
      "+test=malformed",
      "+test=compress",
      "+test=lock",
      "+test=step"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/esno_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/esno_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
