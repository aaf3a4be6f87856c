{
  "top": "btr",
  "files": [
    "build/btr_mo/rtl/btr_sram_512x32.sv",
    "build/btr_mo/rtl/btr_sram_256x16.sv",
    "build/btr_mo/rtl/btr_sram_64x64.sv",
    "build/btr_mo/rtl/btr_clock_gate.sv",
    "build/btr_mo/rtl/btr_sync.sv",
    "build/btr_mo/rtl/btr_reset_sync.sv",
    "build/btr_mo/rtl/btr_regs.sv",
    "build/btr_mo/rtl/btr_ingest.sv",
    "build/btr_mo/rtl/btr_bufbank.sv",
    "build/btr_mo/rtl/btr_sched.sv",
    "build/btr_mo/rtl/btr_uw.sv",
    "build/btr_mo/rtl/btr_corr_lane.sv",
    "build/btr_mo/rtl/btr_corr.sv",
    "build/btr_mo/rtl/btr_peak.sv",
    "build/btr_mo/rtl/btr_resamp.sv",
    "build/btr_mo/rtl/btr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.7,
      "target_ns": 8.7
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
      "build/btr_mo/tb/btr_model.sv",
      "build/btr_mo/tb/btr_env.sv",
      "build/btr_mo/tb/btr_tb.sv"
    ],
    "inc": [
      "build/btr_mo/tb"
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
