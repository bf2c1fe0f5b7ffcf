{
  "top": "esno",
  "files": [
    "build/eco/src/rtl/esno_pkg.sv",
    "build/eco/src/rtl/cordic_iteration.sv",
    "build/eco/src/rtl/cordic_vectoring.sv",
    "build/eco/src/rtl/sine_quarter_table.sv",
    "build/eco/src/rtl/derotator.sv",
    "build/eco/src/rtl/ring_detector.sv",
    "build/eco/src/rtl/carrier_stage.sv",
    "build/eco/src/rtl/cfg_decode.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/config_queue.sv",
    "build/eco/src/rtl/constellation_table.sv",
    "build/eco/src/rtl/context_ctrl.sv",
    "build/eco/src/rtl/exp2_table.sv",
    "build/eco/src/rtl/log2_table.sv",
    "build/eco/src/rtl/log2_unit.sv",
    "build/eco/src/rtl/normalizer.sv",
    "build/eco/src/rtl/estimator.sv",
    "build/eco/src/rtl/lane_input.sv",
    "build/eco/src/rtl/moment_stage.sv",
    "build/eco/src/rtl/record_queue.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/farrow_coefficients.sv",
    "build/eco/src/rtl/farrow_horner_step.sv",
    "build/eco/src/rtl/farrow_interpolator.sv",
    "build/eco/src/rtl/gardner_detector.sv",
    "build/eco/src/rtl/timing_stage.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/report.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/result_fifo.sv",
    "build/eco/src/rtl/wb_pipe.sv",
    "build/eco/src/rtl/esno.sv"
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
      "build/eco/src/tb/esno_tb.sv"
    ],
    "inc": [],
    "defines": {
      "CASES_DIR": "\"build/eco/src/tests/cases\""
    },
    "data": [
      "build/eco/src/tests/cases"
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
  "spec": "build/eco/src/doc/spec.rst",
  "model": "build/eco/src/model/esno_model.py",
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
