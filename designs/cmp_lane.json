{
  "top": "cmp_lane",
  "files": ["rtl/common/cmp_pkg.sv", "rtl/common/cmp_sync.sv", "rtl/common/cmp_clock_gate.sv",
            "rtl/common/cmp_sram_128x64.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.888, "target_ns": 0.888}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "cmp_lane_tb", "files": ["model/cmp_model_pkg.sv", "tb/cmp_lane_tb.sv"], "inc": [], "data": [],
            "seconds": 20,
            "plusargs": ["+test=line_order", "+test=stream", "+test=stalls", "+test=raw", "+test=classes",
                         "+test=reset", "+test=raw_rate"]},
  "spec": "doc/spec.rst",
  "model": "model/cmp_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cmp_lane/config.mk", "sdc": ["constraints/cmp_lane_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
