# ============================================================================
# cmp_lane.toml  Sign-off configuration of the cmp_lane partition
# ============================================================================

include = ["signoff/cmp_lane.limits.toml", "signoff/cmp_lane_budget.toml"]
design  = "designs/cmp_lane.json"

# The routed result signed off: the hold ECO against the revised budgets on
# the flavour swap of the ECO result, with the router's last markers mended
# (make fix-cmp_lane); -D variant=rev reads the revision before that stage,
# and -D variant=vt the flavour swap, which was closed against the first
# budgets
[vars]
variant = "fix"

[files]
synth = "build/flow/cmp_lane/results/asap7/cmp_lane/base/1_2_yosys.v"
odb   = "build/flow/cmp_lane/results/asap7/cmp_lane/$variant/6_final.odb"
gds   = "build/flow/cmp_lane/results/asap7/cmp_lane/$variant/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cmp_lane_func.sdc", "constraints/cmp_lane_budget.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmp_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

# The revised budgets of the specification, section 11.3, are in
# signoff/cmp_lane_budget.toml, which scripts/rebudget.py writes from flat
# timing (run 80) together with constraints/cmp_lane_budget.sdc. The first
# budgets (60% of the period outside, inputs at least 50 ps) stay in
# constraints/cmp_lane_func.sdc, to which the lane's stages up to its final
# database were built.

# Drivers and loads in scan shift; the budgets are the locked ones
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"
