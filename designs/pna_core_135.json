{
  "top": "pna_core",
  "files": [
    "build/eco2/src/rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "pna_core_tb",
    "files": [
      "build/eco2/src/tb/pna_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases/workload",
      "build/eco2/src/tests/cases/clear",
      "build/eco2/src/tests/cases/overflow",
      "build/eco2/src/tests/cases/small"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=coef_reset",
      "+test=apb_reset",
      "+test=readout",
      "+test=overflow",
      "+test=clear",
      "+test=reset_sweep",
      "+test=reset_sweep +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=eco1_clear",
      "+test=eco1_clear_write",
      "+test=eco2_fill_end"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/pna_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "pna_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pna_core_func_135.sdc"
    ]
  },
  "goal": {
    "figure": "bench_offset_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
