#!/usr/bin/env python3
# ============================================================================
# rebudget.py  The lane's revised port budgets from flat timing
# ============================================================================
#
# Writes the one revised lane constraint set of the specification (section
# 11.3, the budget revision) from the flat pin figures of the four lane
# instances: each port group's maximum outside time is the largest SS figure
# plus 30 ps, and its minimum the smallest FF figure less 20 ps. Two files are
# written, both generated and marked so:
#
#   constraints/cmp_lane_budget.sdc   read after constraints/cmp_lane_func.sdc
#   signoff/cmp_lane_budget.toml      the functional port budgets for sign-off
#
# A group with no timed pin at either corner keeps its first budget, and the
# script says so. A pin file that is missing, empty or lacks a lane instance
# stops the script with FAIL.

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import budget_table  # noqa: E402

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
SETUP_MARGIN = 30.0  # ps, twice the 15 ps stage skew bound at SS
HOLD_MARGIN = 20.0   # ps, twice the 10 ps bound at FF

# The first budgets (section 11.3): 60% of the period outside, inputs at
# least 50 ps, outputs at least 0
FIRST_MAX = 533.0
FIRST_MIN = {"input": 50.0, "output": 0.0}

# scan_en takes no functional budget: functional mode holds it at 0
SKIPPED = ("clk", "scan_en")

# The scan ports carry data only in scan shift, whose period is 10 ns, and
# keep their first functional budgets: with scan_en at 0 the flops' SI pins
# are not selected. Their flat figures are still printed, and flat timing
# times their paths in both modes. A revision from the functional figures
# (runs 73 and 76) left scan_out a window of 146.6 ps at SS against 46 ps
# at FF, narrower than the path's own spread between the corners.
FIRST_KEPT = ("scan_in", "scan_out")


def fail(message):
    print(f"rebudget: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    """Rows of one pin file, with the bus index kept in 'name'."""
    if not path.is_file():
        fail(f"{path} is missing")
    header = None
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        cells = line.split("\t")
        if header is None:
            header = cells
            continue
        if len(cells) != len(header):
            fail(f"{path}: unparsed line: {line}")
        row = dict(zip(header, cells))
        row["name"] = row["port"]
        row["port"] = row["port"].split("[")[0]
        rows.append(row)
    if not rows:
        fail(f"{path} holds no pins")
    for lane in LANES:
        if not any(row["instance"] == lane for row in rows):
            fail(f"{path} has no pins of {lane}")
    return rows


def group_of(port):
    for group, member in budget_table.GROUPS:
        if member(port):
            return group
    return None


def collect(rows, check, period, uncertainty):
    """Per group: direction, port names (bus or scalar) and outside times."""
    groups = {}
    for row in rows:
        if row["instance"] not in LANES or row["port"] in SKIPPED:
            continue
        group = group_of(row["port"])
        if group is None:
            fail(f"port {row['name']} belongs to no group")
        entry = groups.setdefault(group, {"direction": row["direction"], "ports": {}, "figures": []})
        if entry["direction"] != row["direction"]:
            fail(f"group {group} mixes inputs and outputs")
        bus = row["name"] != row["port"]
        entry["ports"][row["port"]] = entry["ports"].get(row["port"], False) or bus
        figure = budget_table.outside(row, check, 0.0, period, uncertainty)
        if figure is not None:
            entry["figures"].append((figure[0], row["instance"], row["name"]))
    return groups


def main():
    parser = argparse.ArgumentParser(description="Revised lane port budgets from flat timing")
    parser.add_argument("--setup", type=Path, default=Path("build/flat/ports_func_SS.tsv"))
    parser.add_argument("--hold", type=Path, default=Path("build/flat/ports_func_FF.tsv"))
    parser.add_argument("--lane", type=Path, default=Path("signoff/cmp_lane.limits.toml"))
    parser.add_argument("--run", required=True, help="the run that made the flat figures")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/cmp_lane_budget.sdc"))
    parser.add_argument("--toml", type=Path, default=Path("signoff/cmp_lane_budget.toml"))
    arguments = parser.parse_args()

    entries = budget_table.load_config(arguments.lane)
    period, uncertainty = budget_table.clock_limits(entries["clock"], "func")

    setup = collect(read_pins(arguments.setup), "max", period, uncertainty)
    hold = collect(read_pins(arguments.hold), "min", period, uncertainty)
    if set(setup) != set(hold):
        fail("the SS and FF pin files hold different port groups")

    sdc = [
        f"# generated by scripts/rebudget.py from {arguments.setup} and {arguments.hold}",
        f"# (flat timing of run {arguments.run}); edit the generator, not this file",
        "# ============================================================================",
        "# cmp_lane_budget.sdc  Compress lane, revised port budgets (ps)",
        "# ============================================================================",
        "",
        "# Read after constraints/cmp_lane_func.sdc, whose first budgets it replaces",
        "# group by group: the maximum outside time is the largest flat SS figure of",
        "# the four lane instances plus 30 ps, the minimum the smallest flat FF",
        "# figure less 20 ps (specification, section 11.3).",
        "source /opt/signoff/sdc.tcl",
        "set outside [at_mean_arrival clk]",
        "",
    ]
    toml = [
        f"# generated by scripts/rebudget.py from {arguments.setup} and {arguments.hold}",
        f"# (flat timing of run {arguments.run}); edit the generator, not this file",
        "# Revised functional port budgets of cmp_lane (specification, section 11.3)",
        "",
        "# The clock port's driver, as for the other inputs",
        "[[timing.port]]",
        'name      = ["clk"]',
        'modes     = ["func"]',
        'driver    = "BUFx4_ASAP7_75t_L"',
        "load_ff   = 2",
        "",
        "[[timing.port]]",
        'name      = ["scan_en"]',
        'modes     = ["func"]',
        f"input_ns  = [{FIRST_MIN['input'] / 1000:.3f}, {FIRST_MAX / 1000:.3f}]",
        'driver    = "BUFx4_ASAP7_75t_L"',
        "load_ff   = 2",
        "",
    ]
    summary = []
    for group, _ in budget_table.GROUPS:
        if group not in setup:
            continue
        direction = setup[group]["direction"]
        ports = setup[group]["ports"]
        late = setup[group]["figures"]
        early = hold[group]["figures"]
        if group in FIRST_KEPT:
            worst = max(late) if late else None
            best = min(early) if early else None
            maximum = int(FIRST_MAX)
            minimum = int(FIRST_MIN[direction])
            late_text = f"{worst[0]:.1f} ({worst[1]}/{worst[2]})" if worst else "untimed"
            early_text = f"{best[0]:.1f} ({best[1]}/{best[2]})" if best else "untimed"
            early_text += "; first budgets kept, data in scan shift only"
        elif late:
            worst = max(late)
            maximum = math.ceil(worst[0] + SETUP_MARGIN)
            late_text = f"{worst[0]:.1f} ({worst[1]}/{worst[2]})"
        else:
            maximum = FIRST_MAX
            late_text = "untimed, first budget kept"
        if group in FIRST_KEPT:
            pass
        elif early:
            best = min(early)
            minimum = math.floor(best[0] - HOLD_MARGIN)
            early_text = f"{best[0]:.1f} ({best[1]}/{best[2]})"
        else:
            minimum = FIRST_MIN[direction]
            early_text = "untimed, first budget kept"
        if minimum > maximum:
            fail(f"group {group}: minimum {minimum} above maximum {maximum}")
        names = [f"{port}[*]" if bus else port for port, bus in sorted(ports.items())]
        patterns = [f"{port}*" if bus else port for port, bus in sorted(ports.items())]
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        if group in FIRST_KEPT:
            sdc += [f"# {group}: SS {late_text}, FF {early_text}", ""]
        else:
            sdc += [
                f"# {group}: SS {late_text}, FF {early_text}",
                f"{command} {{*}}$outside -max {maximum} [get_ports {{{' '.join(names)}}}]",
                f"{command} {{*}}$outside -min {minimum} [get_ports {{{' '.join(names)}}}]",
                "",
            ]
        key = "input_ns" if direction == "input" else "output_ns"
        toml += [
            f"# {group}: SS {late_text}, FF {early_text}",
            "[[timing.port]]",
            "name      = [" + ", ".join(f'"{pattern}"' for pattern in patterns) + "]",
            'modes     = ["func"]',
            f"{key:<9} = [{minimum / 1000:.3f}, {maximum / 1000:.3f}]",
            'driver    = "BUFx4_ASAP7_75t_L"',
            "load_ff   = 2",
            "",
        ]
        summary.append(f"{group:<12} {direction:<6} min {minimum:5d} max {maximum:5d}")

    arguments.sdc.write_text("\n".join(sdc))
    arguments.toml.write_text("\n".join(toml))
    print("\n".join(summary))
    print(f"rebudget: {arguments.sdc} and {arguments.toml} written")


if __name__ == "__main__":
    main()
