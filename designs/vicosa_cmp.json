{
  "top": "vicosa_cmp",
  "files": [
    "rtl/common/cmp_pkg.sv",
    "rtl/common/cmp_sync.sv",
    "rtl/common/cmp_clock_gate.sv",
    "rtl/common/cmp_sram_128x64.sv",
    "rtl/lane/*.sv",
    "rtl/decoder/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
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
    "top": "vicosa_cmp_tb",
    "files": [
      "model/cmp_model_pkg.sv",
      "tb/vicosa_cmp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=random_lines",
      "+test=raw_partial+raw_pairs",
      "+test=same_address",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=registers+reset_busy",
      "+test=stalls +seed=2",
      "+test=core_reset +seed=2",
      "+test=first_cycle_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cmp_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "cmp_lane",
    "cmp_decoder"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vicosa_cmp/config.mk",
    "sdc": [
      "constraints/vicosa_cmp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
