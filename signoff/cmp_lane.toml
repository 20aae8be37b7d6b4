# ============================================================================
# cmp_lane.toml  Sign-off configuration of the cmp_lane partition
# ============================================================================

include = "signoff/cmp_lane.limits.toml"
design  = "designs/cmp_lane.json"

# The routed result signed off: the flavour swap of the ECO result (make
# vt-cmp_lane); -D variant=eco reads the ECO result itself
[vars]
variant = "vt"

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
sdc  = ["constraints/cmp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmp_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------

# 60% of the period outside; the shortest top-side path sets the minimum
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.050, 0.533]
output_ns = [0.0, 0.533]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2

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
