{
  "top": "mlse_lane",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_clock_gate.sv",
    "rtl/mlse_sram.sv",
    "rtl/mlse_sample_buffer.sv",
    "rtl/mlse_ffe.sv",
    "rtl/mlse_branch_metric.sv",
    "rtl/mlse_viterbi.sv",
    "rtl/mlse_lms.sv",
    "rtl/mlse_coef_store.sv",
    "rtl/mlse_decision_buffer.sv",
    "rtl/mlse_lane_ctrl.sv",
    "rtl/mlse_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9645,
      "target_ns": 0.9645
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlse_lane_tb",
    "files": [
      "tb/mlse_model_pkg.sv",
      "tb/mlse_lane_model_pkg.sv",
      "tb/mlse_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate25",
      "+test=in_flight",
      "+test=sets",
      "+test=access",
      "+test=offsets",
      "+test=read_ahead",
      "+test=resets",
      "+test=noisy",
      "+test=clean",
      "+test=saturation",
      "+test=adapt"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/mlse_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlse_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
