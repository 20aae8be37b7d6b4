# ============================================================================
# vicosa_cmp.toml  Sign-off configuration of the top level
# ============================================================================

include  = "signoff/vicosa_cmp.limits.toml"
design   = "designs/vicosa_cmp.json"
patience = 4

# The partitions' final results: the lane's hold ECO against its revised
# budgets (on the flavour swap of its ECO result) with the router's last
# markers mended, the decoder's ECO result
[vars]
top_variant     = "post"
lane_variant    = "fix"
decoder_variant = "eco"

[files]
synth = "build/topflow/vicosa_cmp/results/asap7/vicosa_cmp/base/1_2_yosys.v"
odb   = "build/topflow/vicosa_cmp/results/asap7/vicosa_cmp/$top_variant/6_final.odb"
gds   = "build/topflow/vicosa_cmp/results/asap7/vicosa_cmp/$top_variant/6_final.gds"

# Bumps of 16 um on a 43.2 um pitch for each rail, VSS offset by half a
# pitch both ways. Each bump feeds three points along the M9 strap of its
# rail under the pad. VDD straps lie at x = 8.28 + 21.6 k and VSS straps at
# x = 5.08 + 21.6 k on the 688.8 x 228.4 um die, so the points move with
# the die.
[power]
sources.VDD = [
  ["M9", 8.28, 24.00], ["M9", 8.28, 30.00], ["M9", 8.28, 36.00], ["M9", 51.48, 24.00], ["M9", 51.48, 30.00], ["M9", 51.48, 36.00],
  ["M9", 94.68, 24.00], ["M9", 94.68, 30.00], ["M9", 94.68, 36.00], ["M9", 137.88, 24.00], ["M9", 137.88, 30.00], ["M9", 137.88, 36.00],
  ["M9", 181.08, 24.00], ["M9", 181.08, 30.00], ["M9", 181.08, 36.00], ["M9", 224.28, 24.00], ["M9", 224.28, 30.00], ["M9", 224.28, 36.00],
  ["M9", 267.48, 24.00], ["M9", 267.48, 30.00], ["M9", 267.48, 36.00], ["M9", 310.68, 24.00], ["M9", 310.68, 30.00], ["M9", 310.68, 36.00],
  ["M9", 353.88, 24.00], ["M9", 353.88, 30.00], ["M9", 353.88, 36.00], ["M9", 397.08, 24.00], ["M9", 397.08, 30.00], ["M9", 397.08, 36.00],
  ["M9", 440.28, 24.00], ["M9", 440.28, 30.00], ["M9", 440.28, 36.00], ["M9", 483.48, 24.00], ["M9", 483.48, 30.00], ["M9", 483.48, 36.00],
  ["M9", 526.68, 24.00], ["M9", 526.68, 30.00], ["M9", 526.68, 36.00], ["M9", 569.88, 24.00], ["M9", 569.88, 30.00], ["M9", 569.88, 36.00],
  ["M9", 613.08, 24.00], ["M9", 613.08, 30.00], ["M9", 613.08, 36.00], ["M9", 656.28, 24.00], ["M9", 656.28, 30.00], ["M9", 656.28, 36.00],
  ["M9", 8.28, 67.20], ["M9", 8.28, 73.20], ["M9", 8.28, 79.20], ["M9", 51.48, 67.20], ["M9", 51.48, 73.20], ["M9", 51.48, 79.20],
  ["M9", 94.68, 67.20], ["M9", 94.68, 73.20], ["M9", 94.68, 79.20], ["M9", 137.88, 67.20], ["M9", 137.88, 73.20], ["M9", 137.88, 79.20],
  ["M9", 181.08, 67.20], ["M9", 181.08, 73.20], ["M9", 181.08, 79.20], ["M9", 224.28, 67.20], ["M9", 224.28, 73.20], ["M9", 224.28, 79.20],
  ["M9", 267.48, 67.20], ["M9", 267.48, 73.20], ["M9", 267.48, 79.20], ["M9", 310.68, 67.20], ["M9", 310.68, 73.20], ["M9", 310.68, 79.20],
  ["M9", 353.88, 67.20], ["M9", 353.88, 73.20], ["M9", 353.88, 79.20], ["M9", 397.08, 67.20], ["M9", 397.08, 73.20], ["M9", 397.08, 79.20],
  ["M9", 440.28, 67.20], ["M9", 440.28, 73.20], ["M9", 440.28, 79.20], ["M9", 483.48, 67.20], ["M9", 483.48, 73.20], ["M9", 483.48, 79.20],
  ["M9", 526.68, 67.20], ["M9", 526.68, 73.20], ["M9", 526.68, 79.20], ["M9", 569.88, 67.20], ["M9", 569.88, 73.20], ["M9", 569.88, 79.20],
  ["M9", 613.08, 67.20], ["M9", 613.08, 73.20], ["M9", 613.08, 79.20], ["M9", 656.28, 67.20], ["M9", 656.28, 73.20], ["M9", 656.28, 79.20],
  ["M9", 8.28, 110.40], ["M9", 8.28, 116.40], ["M9", 8.28, 122.40], ["M9", 51.48, 110.40], ["M9", 51.48, 116.40], ["M9", 51.48, 122.40],
  ["M9", 94.68, 110.40], ["M9", 94.68, 116.40], ["M9", 94.68, 122.40], ["M9", 137.88, 110.40], ["M9", 137.88, 116.40], ["M9", 137.88, 122.40],
  ["M9", 181.08, 110.40], ["M9", 181.08, 116.40], ["M9", 181.08, 122.40], ["M9", 224.28, 110.40], ["M9", 224.28, 116.40], ["M9", 224.28, 122.40],
  ["M9", 267.48, 110.40], ["M9", 267.48, 116.40], ["M9", 267.48, 122.40], ["M9", 310.68, 110.40], ["M9", 310.68, 116.40], ["M9", 310.68, 122.40],
  ["M9", 353.88, 110.40], ["M9", 353.88, 116.40], ["M9", 353.88, 122.40], ["M9", 397.08, 110.40], ["M9", 397.08, 116.40], ["M9", 397.08, 122.40],
  ["M9", 440.28, 110.40], ["M9", 440.28, 116.40], ["M9", 440.28, 122.40], ["M9", 483.48, 110.40], ["M9", 483.48, 116.40], ["M9", 483.48, 122.40],
  ["M9", 526.68, 110.40], ["M9", 526.68, 116.40], ["M9", 526.68, 122.40], ["M9", 569.88, 110.40], ["M9", 569.88, 116.40], ["M9", 569.88, 122.40],
  ["M9", 613.08, 110.40], ["M9", 613.08, 116.40], ["M9", 613.08, 122.40], ["M9", 656.28, 110.40], ["M9", 656.28, 116.40], ["M9", 656.28, 122.40],
  ["M9", 8.28, 153.60], ["M9", 8.28, 159.60], ["M9", 8.28, 165.60], ["M9", 51.48, 153.60], ["M9", 51.48, 159.60], ["M9", 51.48, 165.60],
  ["M9", 94.68, 153.60], ["M9", 94.68, 159.60], ["M9", 94.68, 165.60], ["M9", 137.88, 153.60], ["M9", 137.88, 159.60], ["M9", 137.88, 165.60],
  ["M9", 181.08, 153.60], ["M9", 181.08, 159.60], ["M9", 181.08, 165.60], ["M9", 224.28, 153.60], ["M9", 224.28, 159.60], ["M9", 224.28, 165.60],
  ["M9", 267.48, 153.60], ["M9", 267.48, 159.60], ["M9", 267.48, 165.60], ["M9", 310.68, 153.60], ["M9", 310.68, 159.60], ["M9", 310.68, 165.60],
  ["M9", 353.88, 153.60], ["M9", 353.88, 159.60], ["M9", 353.88, 165.60], ["M9", 397.08, 153.60], ["M9", 397.08, 159.60], ["M9", 397.08, 165.60],
  ["M9", 440.28, 153.60], ["M9", 440.28, 159.60], ["M9", 440.28, 165.60], ["M9", 483.48, 153.60], ["M9", 483.48, 159.60], ["M9", 483.48, 165.60],
  ["M9", 526.68, 153.60], ["M9", 526.68, 159.60], ["M9", 526.68, 165.60], ["M9", 569.88, 153.60], ["M9", 569.88, 159.60], ["M9", 569.88, 165.60],
  ["M9", 613.08, 153.60], ["M9", 613.08, 159.60], ["M9", 613.08, 165.60], ["M9", 656.28, 153.60], ["M9", 656.28, 159.60], ["M9", 656.28, 165.60],
  ["M9", 8.28, 196.80], ["M9", 8.28, 202.80], ["M9", 8.28, 208.80], ["M9", 51.48, 196.80], ["M9", 51.48, 202.80], ["M9", 51.48, 208.80],
  ["M9", 94.68, 196.80], ["M9", 94.68, 202.80], ["M9", 94.68, 208.80], ["M9", 137.88, 196.80], ["M9", 137.88, 202.80], ["M9", 137.88, 208.80],
  ["M9", 181.08, 196.80], ["M9", 181.08, 202.80], ["M9", 181.08, 208.80], ["M9", 224.28, 196.80], ["M9", 224.28, 202.80], ["M9", 224.28, 208.80],
  ["M9", 267.48, 196.80], ["M9", 267.48, 202.80], ["M9", 267.48, 208.80], ["M9", 310.68, 196.80], ["M9", 310.68, 202.80], ["M9", 310.68, 208.80],
  ["M9", 353.88, 196.80], ["M9", 353.88, 202.80], ["M9", 353.88, 208.80], ["M9", 397.08, 196.80], ["M9", 397.08, 202.80], ["M9", 397.08, 208.80],
  ["M9", 440.28, 196.80], ["M9", 440.28, 202.80], ["M9", 440.28, 208.80], ["M9", 483.48, 196.80], ["M9", 483.48, 202.80], ["M9", 483.48, 208.80],
  ["M9", 526.68, 196.80], ["M9", 526.68, 202.80], ["M9", 526.68, 208.80], ["M9", 569.88, 196.80], ["M9", 569.88, 202.80], ["M9", 569.88, 208.80],
  ["M9", 613.08, 196.80], ["M9", 613.08, 202.80], ["M9", 613.08, 208.80], ["M9", 656.28, 196.80], ["M9", 656.28, 202.80], ["M9", 656.28, 208.80]
]
# Each lane counts with the 28.1 mW that the lane's own sign-off run 23
# measured at the workload, so the top's figures do not wait on its run
macro_mw.cmp_lane = 28.1
sources.VSS = [
  ["M9", 26.68, 45.60], ["M9", 26.68, 51.60], ["M9", 26.68, 57.60], ["M9", 69.88, 45.60], ["M9", 69.88, 51.60], ["M9", 69.88, 57.60],
  ["M9", 113.08, 45.60], ["M9", 113.08, 51.60], ["M9", 113.08, 57.60], ["M9", 156.28, 45.60], ["M9", 156.28, 51.60], ["M9", 156.28, 57.60],
  ["M9", 199.48, 45.60], ["M9", 199.48, 51.60], ["M9", 199.48, 57.60], ["M9", 242.68, 45.60], ["M9", 242.68, 51.60], ["M9", 242.68, 57.60],
  ["M9", 285.88, 45.60], ["M9", 285.88, 51.60], ["M9", 285.88, 57.60], ["M9", 329.08, 45.60], ["M9", 329.08, 51.60], ["M9", 329.08, 57.60],
  ["M9", 372.28, 45.60], ["M9", 372.28, 51.60], ["M9", 372.28, 57.60], ["M9", 415.48, 45.60], ["M9", 415.48, 51.60], ["M9", 415.48, 57.60],
  ["M9", 458.68, 45.60], ["M9", 458.68, 51.60], ["M9", 458.68, 57.60], ["M9", 501.88, 45.60], ["M9", 501.88, 51.60], ["M9", 501.88, 57.60],
  ["M9", 545.08, 45.60], ["M9", 545.08, 51.60], ["M9", 545.08, 57.60], ["M9", 588.28, 45.60], ["M9", 588.28, 51.60], ["M9", 588.28, 57.60],
  ["M9", 631.48, 45.60], ["M9", 631.48, 51.60], ["M9", 631.48, 57.60], ["M9", 674.68, 45.60], ["M9", 674.68, 51.60], ["M9", 674.68, 57.60],
  ["M9", 26.68, 88.80], ["M9", 26.68, 94.80], ["M9", 26.68, 100.80], ["M9", 69.88, 88.80], ["M9", 69.88, 94.80], ["M9", 69.88, 100.80],
  ["M9", 113.08, 88.80], ["M9", 113.08, 94.80], ["M9", 113.08, 100.80], ["M9", 156.28, 88.80], ["M9", 156.28, 94.80], ["M9", 156.28, 100.80],
  ["M9", 199.48, 88.80], ["M9", 199.48, 94.80], ["M9", 199.48, 100.80], ["M9", 242.68, 88.80], ["M9", 242.68, 94.80], ["M9", 242.68, 100.80],
  ["M9", 285.88, 88.80], ["M9", 285.88, 94.80], ["M9", 285.88, 100.80], ["M9", 329.08, 88.80], ["M9", 329.08, 94.80], ["M9", 329.08, 100.80],
  ["M9", 372.28, 88.80], ["M9", 372.28, 94.80], ["M9", 372.28, 100.80], ["M9", 415.48, 88.80], ["M9", 415.48, 94.80], ["M9", 415.48, 100.80],
  ["M9", 458.68, 88.80], ["M9", 458.68, 94.80], ["M9", 458.68, 100.80], ["M9", 501.88, 88.80], ["M9", 501.88, 94.80], ["M9", 501.88, 100.80],
  ["M9", 545.08, 88.80], ["M9", 545.08, 94.80], ["M9", 545.08, 100.80], ["M9", 588.28, 88.80], ["M9", 588.28, 94.80], ["M9", 588.28, 100.80],
  ["M9", 631.48, 88.80], ["M9", 631.48, 94.80], ["M9", 631.48, 100.80], ["M9", 674.68, 88.80], ["M9", 674.68, 94.80], ["M9", 674.68, 100.80],
  ["M9", 26.68, 132.00], ["M9", 26.68, 138.00], ["M9", 26.68, 144.00], ["M9", 69.88, 132.00], ["M9", 69.88, 138.00], ["M9", 69.88, 144.00],
  ["M9", 113.08, 132.00], ["M9", 113.08, 138.00], ["M9", 113.08, 144.00], ["M9", 156.28, 132.00], ["M9", 156.28, 138.00], ["M9", 156.28, 144.00],
  ["M9", 199.48, 132.00], ["M9", 199.48, 138.00], ["M9", 199.48, 144.00], ["M9", 242.68, 132.00], ["M9", 242.68, 138.00], ["M9", 242.68, 144.00],
  ["M9", 285.88, 132.00], ["M9", 285.88, 138.00], ["M9", 285.88, 144.00], ["M9", 329.08, 132.00], ["M9", 329.08, 138.00], ["M9", 329.08, 144.00],
  ["M9", 372.28, 132.00], ["M9", 372.28, 138.00], ["M9", 372.28, 144.00], ["M9", 415.48, 132.00], ["M9", 415.48, 138.00], ["M9", 415.48, 144.00],
  ["M9", 458.68, 132.00], ["M9", 458.68, 138.00], ["M9", 458.68, 144.00], ["M9", 501.88, 132.00], ["M9", 501.88, 138.00], ["M9", 501.88, 144.00],
  ["M9", 545.08, 132.00], ["M9", 545.08, 138.00], ["M9", 545.08, 144.00], ["M9", 588.28, 132.00], ["M9", 588.28, 138.00], ["M9", 588.28, 144.00],
  ["M9", 631.48, 132.00], ["M9", 631.48, 138.00], ["M9", 631.48, 144.00], ["M9", 674.68, 132.00], ["M9", 674.68, 138.00], ["M9", 674.68, 144.00],
  ["M9", 26.68, 175.20], ["M9", 26.68, 181.20], ["M9", 26.68, 187.20], ["M9", 69.88, 175.20], ["M9", 69.88, 181.20], ["M9", 69.88, 187.20],
  ["M9", 113.08, 175.20], ["M9", 113.08, 181.20], ["M9", 113.08, 187.20], ["M9", 156.28, 175.20], ["M9", 156.28, 181.20], ["M9", 156.28, 187.20],
  ["M9", 199.48, 175.20], ["M9", 199.48, 181.20], ["M9", 199.48, 187.20], ["M9", 242.68, 175.20], ["M9", 242.68, 181.20], ["M9", 242.68, 187.20],
  ["M9", 285.88, 175.20], ["M9", 285.88, 181.20], ["M9", 285.88, 187.20], ["M9", 329.08, 175.20], ["M9", 329.08, 181.20], ["M9", 329.08, 187.20],
  ["M9", 372.28, 175.20], ["M9", 372.28, 181.20], ["M9", 372.28, 187.20], ["M9", 415.48, 175.20], ["M9", 415.48, 181.20], ["M9", 415.48, 187.20],
  ["M9", 458.68, 175.20], ["M9", 458.68, 181.20], ["M9", 458.68, 187.20], ["M9", 501.88, 175.20], ["M9", 501.88, 181.20], ["M9", 501.88, 187.20],
  ["M9", 545.08, 175.20], ["M9", 545.08, 181.20], ["M9", 545.08, 187.20], ["M9", 588.28, 175.20], ["M9", 588.28, 181.20], ["M9", 588.28, 187.20],
  ["M9", 631.48, 175.20], ["M9", 631.48, 181.20], ["M9", 631.48, 187.20], ["M9", 674.68, 175.20], ["M9", 674.68, 181.20], ["M9", 674.68, 187.20]
]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# Hardened partitions, simulated as their RTL. The layouts are the ECO
# results, and the views are written from them. The top was routed on views
# of the partitions' base databases and re-timed on these by its own ECO.
[[macro]]
name = "cmp_lane"
lef  = "build/topflow/views/cmp_lane.lef"
gds  = "build/flow/cmp_lane/results/asap7/cmp_lane/$lane_variant/6_final.gds"
lib  = { slow = "build/topflow/views/cmp_lane_slow.lib", typical = "build/topflow/views/cmp_lane_typ.lib", fast = "build/topflow/views/cmp_lane_fast.lib" }

[[macro]]
name = "cmp_decoder"
lef  = "build/topflow/views/cmp_decoder.lef"
gds  = "build/flow/cmp_decoder/results/asap7/cmp_decoder/$decoder_variant/6_final.gds"
lib  = { slow = "build/topflow/views/cmp_decoder_slow.lib", typical = "build/topflow/views/cmp_decoder_typ.lib", fast = "build/topflow/views/cmp_decoder_fast.lib" }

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
from   = ["u_reset.u_core_sync.sync_out", "u_reset.u_apb_sync.sync_out"]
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

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

# CTRL takes pwdata[0] and pwdata[25:16], and SNAP pwdata[0]. wr_addr[5:0]
# is the byte offset within a line, which the interface ignores.
[[allow]]
what   = "unread_input"
names  = ["pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]",
          "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]",
          "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]",
          "pwdata[15]", "pwdata[26]", "pwdata[27]", "pwdata[28]",
          "pwdata[29]", "pwdata[30]", "pwdata[31]", "wr_addr[0]",
          "wr_addr[1]", "wr_addr[2]", "wr_addr[3]", "wr_addr[4]",
          "wr_addr[5]"]
reason = "reserved register bits and the byte offset of the line address, which no logic reads"
