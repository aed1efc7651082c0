{
  "top": "mlse_top",
  "files": [
    "rtl/mlse_pkg.sv",
    "rtl/mlse_sync.sv",
    "rtl/mlse_reset_sync.sv",
    "rtl/mlse_clamp.sv",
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
    "rtl/mlse_lane.sv",
    "rtl/mlse_scheduler.sv",
    "rtl/mlse_delimiter.sv",
    "rtl/mlse_distributor.sv",
    "rtl/mlse_merge.sv",
    "rtl/mlse_power_ctrl.sv",
    "rtl/mlse_ahb_bridge.sv",
    "rtl/mlse_regs.sv",
    "rtl/mlse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9645,
      "target_ns": 0.9645
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_top_tb",
    "files": [
      "tb/mlse_top_if.sv",
      "tb/mlse_model_pkg.sv",
      "tb/mlse_tb_pkg.sv",
      "tb/mlse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/map25_s1_295.map",
      "tests/cases/map50_long4097_s1_044.map",
      "tests/cases/map50_s1_034.map"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate25",
      "+test=idle",
      "+test=modes",
      "+test=resets",
      "+test=crossing",
      "+test=map",
      "+test=offsets",
      "+test=coefficients",
      "+test=rail",
      "+test=capacity",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/mlse_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "mlse_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlse_top.func50.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decided_bits_per_cycle",
    "claimed": 48
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
