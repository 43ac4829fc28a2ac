{
  "top": "mussel_hpt",
  "files": [
    "build/eco/src/rtl/ahb_registers.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/clock_mux.v",
    "build/eco/src/rtl/clock_reset.v",
    "build/eco/src/rtl/core_port.v",
    "build/eco/src/rtl/group_buffer.v",
    "build/eco/src/rtl/hash_unit.v",
    "build/eco/src/rtl/invalidation_unit.v",
    "build/eco/src/rtl/lookup_pipeline.v",
    "build/eco/src/rtl/memory_bist.v",
    "build/eco/src/rtl/mussel_hpt.v",
    "build/eco/src/rtl/prefetch_buffer.v",
    "build/eco/src/rtl/probe_engine.v",
    "build/eco/src/rtl/segment_buffer.v",
    "build/eco/src/rtl/sram_256x64.v",
    "build/eco/src/rtl/sram_32x46.v",
    "build/eco/src/rtl/sram_64x256.v",
    "build/eco/src/rtl/sram_64x28.v",
    "build/eco/src/rtl/stream_predictor.v",
    "build/eco/src/rtl/synchronizer.v"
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
      "build/eco/src/tb/hpt_reference_model.sv",
      "build/eco/src/tb/mussel_hpt_tb.sv"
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
  "model": "build/eco/src/tb/hpt_reference_model.sv",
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
