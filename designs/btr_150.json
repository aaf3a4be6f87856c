{
  "top": "btr",
  "files": [
    "rtl/btr_sram_512x32.sv",
    "rtl/btr_sram_256x16.sv",
    "rtl/btr_sram_64x64.sv",
    "rtl/btr_clock_gate.sv",
    "rtl/btr_sync.sv",
    "rtl/btr_reset_sync.sv",
    "rtl/btr_regs.sv",
    "rtl/btr_ingest.sv",
    "rtl/btr_bufbank.sv",
    "rtl/btr_sched.sv",
    "rtl/btr_uw.sv",
    "rtl/btr_corr_lane.sv",
    "rtl/btr_corr.sv",
    "rtl/btr_peak.sv",
    "rtl/btr_resamp.sv",
    "rtl/btr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btr_tb",
    "files": [
      "tb/btr_model.sv",
      "tb/btr_env.sv",
      "tb/btr_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers +seed=2",
      "+test=collide +seed=3",
      "+test=backpressure +seed=4",
      "+test=resets +seed=5",
      "+test=transfer +seed=6",
      "+test=aligned +seed=7",
      "+test=uwlen +seed=8",
      "+test=lags +seed=9",
      "+test=epoch +seed=10",
      "+test=abandon +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/btr_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/btr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": 384
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
