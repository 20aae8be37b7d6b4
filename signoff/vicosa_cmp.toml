# ============================================================================
# vicosa_cmp.toml  Sign-off configuration of the top level
# ============================================================================

include  = "signoff/vicosa_cmp.limits.toml"
design   = "designs/vicosa_cmp.json"
patience = 4

[files]
synth = "build/topflow/vicosa_cmp/results/asap7/vicosa_cmp/base/1_2_yosys.v"
odb   = "build/topflow/vicosa_cmp/results/asap7/vicosa_cmp/base/6_final.odb"
gds   = "build/topflow/vicosa_cmp/results/asap7/vicosa_cmp/base/6_final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# Hardened partitions, simulated as their RTL
[[macro]]
name = "cmp_lane"

[[macro]]
name = "cmp_decoder"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vicosa_cmp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vicosa_cmp_shift.sdc"]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports in functional mode, where the chains are idle
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
stages = 2
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.u_core_sync.sync_q", "u_reset.u_apb_sync.sync_q"]
reason = "reset state of each domain seen by the other"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.ctrl_request", "u_config.ctrl_acknowledge"]
reason = "four-phase CTRL handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.snap_request", "u_counters.snap_acknowledge"]
reason = "four-phase snapshot handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ctrl_data"]
reason = "CTRL data is held stable while the request is high and loaded by the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.snapshot"]
reason = "the snapshot is held stable after the acknowledge and read once it is synchronized back"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched into chains after synthesis"
