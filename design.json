{
  "top": "kv_slice",
  "files": [
    "rtl/kv_pkg.sv",
    "rtl/kv_bank.sv",
    "rtl/kv_bank_ram.sv",
    "rtl/kv_clock_gate.sv",
    "rtl/kv_decoder.sv",
    "rtl/kv_entry.sv",
    "rtl/kv_exit.sv",
    "rtl/kv_mid.sv",
    "rtl/kv_reset_pipeline.sv",
    "rtl/kv_slice.sv",
    "rtl/kv_word_register.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kv_slice_tb",
    "files": [
      "model/kv_slice_model.sv",
      "tb/kv_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=boundary +seed=1",
      "+test=hazard +seed=1",
      "+test=tags +seed=1",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=drop +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kv_slice_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kv_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
