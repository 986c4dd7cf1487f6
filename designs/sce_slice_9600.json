{
  "top": "sce_slice",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_sram_256x128.sv",
    "rtl/sce_mul31.sv",
    "rtl/sce_mul_array.sv",
    "rtl/sce_ingest.sv",
    "rtl/sce_cycle_store.sv",
    "rtl/sce_suffix_store.sv",
    "rtl/sce_suffix_builder.sv",
    "rtl/sce_prefix.sv",
    "rtl/sce_round_acc.sv",
    "rtl/sce_sequencer.sv",
    "rtl/sce_revision.sv",
    "rtl/sce_apb_regs.sv",
    "rtl/sce_apb_bridge.sv",
    "rtl/sce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
  "defines": {
    "SCE_GRADE_9600": "1"
  },
  "bench": {
    "top": "sce_slice_tb",
    "files": [
      "tb/sce_tb_pkg.sv",
      "tb/fakeram_256x128.sv",
      "tb/sce_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tables",
      "+test=same_chunk",
      "+test=counts",
      "+test=backpressure +seed=3",
      "+test=challenge_timing",
      "+test=config",
      "+test=noncanonical",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=edge",
      "+test=idle_reset"
    ],
    "timescale": "1ns/1ps",
    "defines": {
      "SCE_GRADE_9600": "1"
    }
  },
  "spec": "doc/plan.rst",
  "model": "model/sumcheck.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/sce_slice_9600.sdc"
    ]
  },
  "goal": {
    "figure": "pass_cycles_at_4_multipliers",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
