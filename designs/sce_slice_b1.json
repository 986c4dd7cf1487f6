{
  "top": "sce_slice",
  "files": [
    "build/b1/source/rtl/sce_pkg.sv",
    "build/b1/source/rtl/sce_sync.sv",
    "build/b1/source/rtl/sce_reset_sync.sv",
    "build/b1/source/rtl/sce_clock_gate.sv",
    "build/b1/source/rtl/sce_sram_256x128.sv",
    "build/b1/source/rtl/sce_mul31.sv",
    "build/b1/source/rtl/sce_mul_array.sv",
    "build/b1/source/rtl/sce_ingest.sv",
    "build/b1/source/rtl/sce_cycle_store.sv",
    "build/b1/source/rtl/sce_suffix_store.sv",
    "build/b1/source/rtl/sce_suffix_builder.sv",
    "build/b1/source/rtl/sce_prefix.sv",
    "build/b1/source/rtl/sce_round_acc.sv",
    "build/b1/source/rtl/sce_sequencer.sv",
    "build/b1/source/rtl/sce_revision.sv",
    "build/b1/source/rtl/sce_apb_regs.sv",
    "build/b1/source/rtl/sce_apb_bridge.sv",
    "build/b1/source/rtl/sce_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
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
  "bench": {
    "top": "sce_slice_tb",
    "files": [
      "build/b1/source/tb/sce_tb_pkg.sv",
      "build/b1/source/tb/fakeram_256x128.sv",
      "build/b1/source/tb/sce_slice_tb.sv"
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
    "timescale": "1ns/1ps"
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
      "constraints/sce_slice.sdc"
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
