# Vicosa-CMP

Vicosa-CMP is the inline compression engine of a CXL memory-expander
controller. It codes four 64-byte write lines together as one 256-byte
super-block that shares up to four 32-bit bases, and it rebuilds single lines
from compressed read beats. It is built in ASAP7 at 1.125 GHz (888 ps) with
OpenROAD-flow-scripts as three levels: four hardened compress lanes
(`cmp_lane`, each with four 128x64 register files), one hardened read decoder
(`cmp_decoder`) and the top (`vicosa_cmp`).

![Routed top level](doc/images/vicosa_cmp_routed.png)

The picture shows the routed top (run 35): the five partitions along the north
edge, and the top's own cells in the south strip, coloured by unit (ingress
blue, merge and `cw` buffer green, read input orange, read output red, APB
purple).

The design is **not signed off**. Every level is routed to a GDS: the lane
(run 33), the decoder with its ECO (run 32) and the top (run 35), and each has
had a whole `signoff run` in both modes at every corner, recorded in
`runs/signoff.csv`. The misses are listed in `signoff/pending`. The largest is
at the top: the paths from each lane into the merge, and from the ingress into
each lane, cross the 689 um strip in one cycle and miss by up to 391 ps in flat
timing. They need a register stage at the top by each lane
(`runs/top_route.rst`, `runs/flat_timing.rst`). The top's VDD grid also leaves
the strip's topmost rail without a strap (`runs/top_rebuild.rst`).

The RTL is frozen at commit 89c8b55, and the outlines with it (specification,
sections 12.1 and 15). Later RTL changes need a reason from a sign-off report,
a review row or a failing test.

## Targets and measured results

Each figure names the run that gave it (`runs/runs.rst` numbers the flow runs;
bench figures come from `signoff run --only bench`, whole-run figures from
`signoff run signoff/LEVEL.toml`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Write lines accepted | at least 990 per 1000 cycles | 1000 | top bench, `test=workload` |
| Read lines returned | at least 990 per 1000 cycles | 1000 | top bench, `test=workload` |
| Read latency, pin to pin | at most 8 cycles | 7 | top bench, `test=workload` |
| Lane cycles per full super-block | 16 | 16 | lane bench, `test=stream` |
| Random single-line writes | at least 900 per 1000 cycles | 977 | top bench, `test=random_lines` |
| Setup at SS, 888 ps, extracted (5% OCV, 27 ps) | 0 ps | lane -19.6, decoder +13.1, top -340.5 | runs 33, 32, 35 |
| Hold in every mode and corner | 0 ps | lane -39.9 (shift), decoder +10.8, top -75.5 (FF) | runs 33, 32, 35 |
| Flat setup at SS / hold at FF, every level's netlist and SPEF | 0 ps | -390.5 / -100.7 (`runs/flat_timing.rst`) | run 35 |
| Lane utilization | 54% | 53.7% placed, 59.6% routed | runs 6, 33 |
| Decoder utilization | 52% | 50.6% placed, 59.5% after the ECO | runs 8, 32 |
| SLVT share of cells | at most 28% | lane 13.5%, decoder 11.3%, top 11.2% | runs 33, 32, 35 (`make physical-LEVEL`) |
| Clock insertion at SS | about 200 ps | lane 262, decoder 236, top registers 488 | runs 33, 32, 35 |
| Port registers from the mean arrival | at most 44 ps | lane 18.6, decoder 15.7, top 39.5 | runs 33, 32, 35 |
| Channels between partitions | at most 12 um | 8.0 to 8.3 um | run 35 |
| Top outline | about 3:1 | 688.8 x 228.4 um (3.02) | run 35 |
| Static IR drop, each level | at most 1.5% | lane 0.31%, decoder 0.57%, top VDD 226% and VSS 4.72% | runs 33, 32, 35 |
| Power at the workload (TT) | no limit | lane 28.1 mW (SRAMs 13.6), decoder 35.5 mW | runs 33, 32 |
| Lane size | about 22,000 cells | 53,038 synthesized, 63,270 routed | runs 3, 33 |
| Decoder size | about 20,000 cells | 33,398 synthesized, 42,426 after the ECO | runs 18, 32 |
| Top size (own logic) | about 12,000 cells | 26,026 synthesized, 46,231 routed | run 35 |
| Line and branch coverage | at least 90% | lane 100%, decoder 100%, top 99.8% and 99.4% | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | lane 30 and 19, decoder 27 and 20, top 26 and 20 | `signoff --only mutants` |
| Router violations, DRC and LVS | none | 0 at every level; drc and lvs pass at every level | runs 33, 32, 35 |

Misses and checks not yet run are listed in `signoff/pending`, and the
benches' known weaknesses in `doc/verification.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/`, `decoder/`, `top/` |
| `model/` | reference model (`cmp_model_pkg`) and the register-file model |
| `tb/` | self-checking benches of each level |
| `designs/`, `signoff/` | design files and sign-off configurations, with the locked limits |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and Tcl hooks: floorplan, pins, power grid, scan, placement, clock tree, routing, ECO |
| `scripts/` | CI driver, `make signoff` driver and the project's own checks (floorplan, placement, reset, scan shift, physical figures, flat timing, budget table) |
| `doc/` | specification, interface, design review, layout pictures |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off of every
level), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator 5 and the ASAP7 platform of ORFS. Only SIGNOFF PASS
counts as signed off.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on each level,
places the lane (`make place-cmp_lane`) and holds it to the floorplan and scan
targets (`make check-placed-cmp_lane check-floorplan-cmp_lane`), runs the
four-state reset simulation and the lane's scan shift, and runs
`signoff run --early` on every level.

    make signoff

rebuilds every level to GDS (`final-LEVEL`, then `eco-LEVEL` for the
partitions and `final-vicosa_cmp` on their views), runs `signoff run` on every
level and then the project's own checks: `scripts/reset_sim.sh`,
`scripts/scan_shift.sh` (all chains of every level), `check-floorplan-LEVEL`,
`physical-LEVEL` (utilization, outline, channels, SLVT share, clock insertion
and skew), `flat-timing` and `budget-table`. It has not yet run from a clean
checkout in one go. In runs 31 to 35 every level was built from an empty
build folder, in stages started by hand, with these wall-clock times: the
decoder 48 minutes to final on six threads and 48 more for its ECO, the lane
99 minutes to final on eight threads (its ECO ran out of memory after 95
minutes beside other runs), and the top 2 hours 50 minutes from synthesis to
final on four threads. The whole sign-off runs took 16 minutes (decoder), 20
(lane) and 66 (top, most of it in drc), and flat timing 9 minutes. Run one after the
other, `make signoff` needs about 9 hours.

Stage targets: `synth-`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`,
`final-LEVEL` for `cmp_lane`, `cmp_decoder` and `vicosa_cmp`, `eco-LEVEL` for
the partitions and `views-vicosa_cmp` for the partition views (LEF and
Liberty at SS, TT and FF). Each stage runs again only when the content of its
inputs changes. `build/` holds every result and is never committed.
