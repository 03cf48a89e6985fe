{
  "top": "epdcch",
  "files": [
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_64x64.v",
    "rtl/sram_256x32.v",
    "rtl/sram_256x64.v",
    "rtl/gold_seq.v",
    "rtl/cfg_regs.v",
    "rtl/subframe_ctrl.v",
    "rtl/desc_queue.v",
    "rtl/dci_encoder.v",
    "rtl/symbol_source.v",
    "rtl/ereg_mapper.v",
    "rtl/scatter_arbiter.v",
    "rtl/dmrs_gen.v",
    "rtl/weight_store.v",
    "rtl/precoder_lane.v",
    "rtl/precoder.v",
    "rtl/epdcch.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.44,
      "target_ns": 7.44
    },
    {
      "port": "cfg_clk",
      "period_ns": 14.88,
      "target_ns": 14.88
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
    "top": "epdcch_tb",
    "files": [
      "tb/epdcch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=two_full",
      "+test=al_sweep",
      "+test=slot_reuse",
      "+test=weights_ahead",
      "+test=commit",
      "+test=errors",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=reset_at_snapshot",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/block.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 36.211",
      "3GPP TS 36.212"
    ]
  }
}
