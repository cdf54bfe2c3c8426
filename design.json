{
  "top": "lpm_top",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_sram_256x128.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_priority.sv",
    "rtl/lpm_round_robin.sv",
    "rtl/lpm_ingress.sv",
    "rtl/lpm_direct_table.sv",
    "rtl/lpm_context_file.sv",
    "rtl/lpm_issue.sv",
    "rtl/lpm_compare.sv",
    "rtl/lpm_result_queue.sv",
    "rtl/lpm_range_bank.sv",
    "rtl/lpm_slice.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_reset_pipeline.sv",
    "rtl/lpm_bank_allocator.sv",
    "rtl/lpm_response_crossbar.sv",
    "rtl/lpm_update_apb.sv",
    "rtl/lpm_update_core.sv",
    "rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "lpm_top_tb",
    "files": [
      "tb/lpm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=depths",
      "+test=hot_bank",
      "+test=drain",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=table_reset",
      "+test=apb_errors",
      "+test=mixed",
      "+test=gated_reset",
      "+test=dense_keys"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "lpm_slice",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_top/config.mk",
    "sdc": [
      "constraints/lpm_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
