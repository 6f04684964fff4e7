{
  "top": "pna_slice",
  "files": [
    "rtl/pna_slice.v",
    "rtl/pna_slice_accum.v",
    "rtl/pna_slice_beat_queue.v",
    "rtl/pna_slice_cmul.v",
    "rtl/pna_slice_cordic.v",
    "rtl/pna_slice_fft.v",
    "rtl/pna_slice_fill.v",
    "rtl/pna_slice_result_queue.v",
    "rtl/pna_slice_twiddle.v",
    "rtl/pna_slice_unwrap.v",
    "rtl/pna_sram_sp_512x32.v",
    "rtl/pna_sram_sp_512x64.v",
    "rtl/pna_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pna_core_tb",
    "files": [
      "rtl/pna_chan.v",
      "rtl/pna_chan_fft32.v",
      "rtl/pna_chan_filter.v",
      "rtl/pna_chan_stage.v",
      "rtl/pna_chan_twiddle.v",
      "rtl/pna_chan_xbuf.v",
      "rtl/pna_core.v",
      "rtl/pna_ctrl_apb.v",
      "rtl/pna_ctrl_core.v",
      "rtl/pna_dist.v",
      "rtl/pna_reset_sync.v",
      "rtl/pna_sample_input.v",
      "rtl/pna_sram_dp_256x32.v",
      "rtl/pna_sram_sp_256x32.v",
      "rtl/pna_sync.v",
      "tb/pna_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/clear",
      "tests/cases/overflow",
      "tests/cases/small"
    ],
    "instance": "dut.u_slice0",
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
      "+test=reset_sweep +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pna_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pna_slice_func_135.sdc"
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
