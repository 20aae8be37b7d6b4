{
  "top": "cmp_decoder",
  "files": ["rtl/common/cmp_pkg.sv", "rtl/common/cmp_clock_gate.sv", "rtl/decoder/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.888, "target_ns": 0.888}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "cmp_decoder_tb", "files": ["model/cmp_model_pkg.sv", "tb/cmp_decoder_tb.sv"], "inc": [], "data": [],
            "seconds": 10,
            "plusargs": ["+test=raw_bases", "+test=stream", "+test=stalls", "+test=random", "+test=reset"]},
  "spec": "doc/spec.rst",
  "model": "model/cmp_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/cmp_decoder/config.mk", "sdc": ["constraints/cmp_decoder_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
