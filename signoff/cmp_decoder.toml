# ============================================================================
# cmp_decoder.toml  Sign-off configuration of the cmp_decoder partition
# ============================================================================

include = "signoff/cmp_decoder.limits.toml"
design  = "designs/cmp_decoder.json"

# The routed result signed off: the ECO result (make eco-cmp_decoder);
# -D variant=eco2 reads the second ECO round on it (make eco2-cmp_decoder),
# which is not part of the build (see flow/common/eco.mk)
[vars]
variant = "eco"

[files]
synth = "build/flow/cmp_decoder/results/asap7/cmp_decoder/base/1_2_yosys.v"
odb   = "build/flow/cmp_decoder/results/asap7/cmp_decoder/$variant/6_final.odb"
gds   = "build/flow/cmp_decoder/results/asap7/cmp_decoder/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cmp_decoder_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cmp_decoder_shift.sdc"]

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
