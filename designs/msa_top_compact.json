{
  "top": "msa_top",
  "files": [
    "build/compact/eco/src/rtl/common/msa_pkg.sv",
    "build/compact/eco/src/rtl/common/msa_sram_256x64.sv",
    "build/compact/eco/src/rtl/common/msa_rf_128x64.sv",
    "build/compact/eco/src/rtl/common/msa_clock_gate.sv",
    "build/compact/eco/src/rtl/common/msa_sync2.sv",
    "build/compact/eco/src/rtl/common/msa_reset_sync.sv",
    "build/compact/eco/src/rtl/slice/*.sv",
    "build/compact/eco/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "msa_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/compact/eco/src/tb/msa_model.sv",
      "build/compact/eco/src/tb/msa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=enq_ready",
      "+test=registers",
      "+test=sampling",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_reset",
      "+test=bank",
      "+test=budget",
      "+test=reset_clear",
      "+test=sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/compact/eco/src/tb/msa_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "msa_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/msa_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
