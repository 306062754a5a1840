{
  "top": "msa_slice",
  "files": [
    "build/compact/eco/src/rtl/common/msa_pkg.sv",
    "build/compact/eco/src/rtl/common/msa_sram_256x64.sv",
    "build/compact/eco/src/rtl/common/msa_rf_128x64.sv",
    "build/compact/eco/src/rtl/common/msa_clock_gate.sv",
    "build/compact/eco/src/rtl/common/msa_sync2.sv",
    "build/compact/eco/src/rtl/common/msa_reset_sync.sv",
    "build/compact/eco/src/rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "msa_tb",
    "files": [
      "build/compact/eco/src/rtl/top/*.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/compact/eco/src/tb/msa_model.sv",
      "build/compact/eco/src/tb/msa_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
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
      "+test=budget_refill"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/compact/eco/src/tb/msa_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/msa_slice_func.sdc"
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
