{
  "top": "mussel_hpt",
  "files": [
    "rtl/ahb_registers.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/clock_reset.v",
    "rtl/core_port.v",
    "rtl/group_buffer.v",
    "rtl/hash_unit.v",
    "rtl/invalidation_unit.v",
    "rtl/lookup_pipeline.v",
    "rtl/memory_bist.v",
    "rtl/mussel_hpt.v",
    "rtl/prefetch_buffer.v",
    "rtl/probe_engine.v",
    "rtl/segment_buffer.v",
    "rtl/sram_256x64.v",
    "rtl/sram_32x46.v",
    "rtl/sram_64x256.v",
    "rtl/sram_64x28.v",
    "rtl/stream_predictor.v",
    "rtl/synchronizer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "mussel_hpt_tb",
    "files": [
      "tb/hpt_reference_model.sv",
      "tb/mussel_hpt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bist_defect +fakeram_stuck_bit=213",
      "+test=races",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=reset_both",
      "+test=latency",
      "+test=table",
      "+test=model"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/hpt_reference_model.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Optimal controlled random tests"
    ]
  }
}
