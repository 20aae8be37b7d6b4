# Vicosa-CMP

Vicosa-CMP is the inline compression engine of a CXL memory-expander
controller. It codes four 64-byte write lines together as one 256-byte
super-block that shares up to four 32-bit bases, and it rebuilds single lines
from compressed read beats. It is built in ASAP7 at 1.125 GHz (888 ps) with
OpenROAD-flow-scripts as three levels: four hardened compress lanes
(`cmp_lane`, each with four 128x64 register files), one hardened read decoder
(`cmp_decoder`) and the top (`vicosa_cmp`).

![Placed top level](doc/images/vicosa_cmp_placed.png)

The design is **not signed off**. Every level has been placed at 888 ps. The
decoder has been taken through its clock tree and routing to a first GDS (run
18), and the lane through its clock tree and global routing (run 19). No level
has had a whole sign-off run yet, and the top has no clock tree or routing.

## Targets and measured results

Each figure names the run that gave it (`runs/runs.rst` numbers the flow runs;
bench figures come from `signoff run --only bench`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Write lines accepted | at least 990 per 1000 cycles | 1000 | top bench, `test=workload` |
| Read lines returned | at least 990 per 1000 cycles | 1000 | top bench, `test=workload` |
| Read latency, pin to pin | at most 8 cycles | 7 | top bench, `test=workload` |
| Lane cycles per full super-block | 16 | 16 | lane bench, `test=stream` |
| Random single-line writes | at least 900 per 1000 cycles | 977 | top bench, `test=random_lines` |
| Placed WNS at SS, 888 ps (5% OCV, 27 ps) | no worse than -44 ps | lane +11.0, decoder +34.2, top -26.5 ps | runs 6, 8, 22 |
| Lane utilization | 54% | 53.7% | run 6 |
| Decoder utilization | 52% | 50.6% | run 8 |
| SLVT share of cells | at most 28% | lane 15.3%, decoder 14.1% | runs 6, 8 |
| Channels between partitions | at most 12 um | 8 um | run 22 |
| Top aspect ratio | about 3:1 | 688.8 x 228.4 um (3.0) | run 22 |
| Lane size | about 22,000 cells | 53,038 (CANDIDATES 6) | run 3 |
| Decoder size | about 20,000 cells | 33,398 | synthesis |
| Top size (own logic) | about 12,000 cells | 26,026 | synthesis |
| Line and branch coverage | at least 90% | 100% lane, 100% decoder, top passes | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 | lane 30 and 19, decoder 27 and 19, top 26 and 20 | `signoff --only mutants` |
| Decoder setup and hold, extracted | sign-off | func passes at every corner; shift hold -34 ps | run 18, `signoff --only timing` |
| Setup and hold of lane and top with parasitics, IR drop, DRC, LVS | sign-off | not run | |

Misses and checks not yet run are listed in `signoff/pending`, and the benches' known weaknesses in `doc/verification.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/`, `decoder/`, `top/` |
| `model/` | reference model (`cmp_model_pkg`) and the register-file model |
| `tb/` | self-checking benches of each level |
| `designs/`, `signoff/` | design files and sign-off configurations, with the locked limits |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | ORFS configurations and Tcl hooks: floorplan, pins, power grid, scan, placement |
| `scripts/` | CI driver and the project's own placement and floorplan checks |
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

It runs `signoff run --only lock,design,bench,mutants` on each level, places
the lane (`make place-cmp_lane`) and holds it to the floorplan and scan targets
(`make check-placed-cmp_lane check-floorplan-cmp_lane`), and runs
`signoff run --early` on every level. Other targets: `make synth-LEVEL`,
`floorplan-LEVEL`, `place-LEVEL` for `cmp_lane`, `cmp_decoder` and
`vicosa_cmp`. `build/` holds every result and is never committed.
