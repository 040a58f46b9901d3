{
  "top": "synonym_resolver",
  "files": [
    "rtl/resolver_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/backptr_array.sv",
    "rtl/bank_pipeline.sv",
    "rtl/binv_queue.sv",
    "rtl/cdc_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/completion_queue.sv",
    "rtl/core_registers.sv",
    "rtl/east_ingress.sv",
    "rtl/entry_queue.sv",
    "rtl/fill_tracker.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/request_ingress.sv",
    "rtl/reset_sync.sv",
    "rtl/resolver_core.sv",
    "rtl/result_queue.sv",
    "rtl/synchronizer.sv",
    "rtl/synonym_resolver.sv",
    "rtl/tag_array.sv",
    "rtl/write_queue.sv"
  ],
  "inc": [],
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "synonym_resolver_tb",
    "files": [
      "tb/reference_model.sv",
      "tb/synonym_resolver_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=latency",
      "+test=requests",
      "+test=workload",
      "+test=ordering",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=mbist",
      "+test=scan_test",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=parity"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "tb/reference_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "mixed_lookups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}