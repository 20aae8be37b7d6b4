#!/usr/bin/env python3
# ============================================================================
# budget_table.py  Partition port budgets against flat timing
# ============================================================================

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

PARTITIONS = {
    "u_lane0": "cmp_lane",
    "u_lane1": "cmp_lane",
    "u_lane2": "cmp_lane",
    "u_lane3": "cmp_lane",
    "u_decoder": "cmp_decoder",
}

CONTROL_PORTS = ("in_ready", "out_valid", "out_ready")

GROUPS = (
    ("in_*",        lambda port: port.startswith("in_") and port not in CONTROL_PORTS),
    ("in_ready",    lambda port: port == "in_ready"),
    ("out_* data",  lambda port: port.startswith("out_") and port not in CONTROL_PORTS),
    ("out_valid",   lambda port: port == "out_valid"),
    ("out_ready",   lambda port: port == "out_ready"),
    ("cfg_*",       lambda port: port.startswith("cfg_")),
    ("rst_n",       lambda port: port == "rst_n"),
    ("scan_in",     lambda port: port == "scan_in"),
    ("scan_out",    lambda port: port == "scan_out"),
)


def fail(message):
    print(f"budget_table: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Budgets from the sign-off configuration
# ----------------------------------------------------------------------------

def load_config(path):
    config = tomllib.loads(path.read_text())
    entries = {"port": [], "clock": []}
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        for kind, values in load_config(Path(name)).items():
            entries[kind] += values
    timing = config.get("timing", {})
    entries["port"] += timing.get("port", [])
    entries["clock"] += timing.get("clock", [])
    return entries


def matches(entry, name, mode):
    names = entry.get("name", "*")
    names = [names] if isinstance(names, str) else names
    modes = entry.get("modes")
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in names) and (modes is None or mode in modes)


def port_budget(entries, port, mode):
    # A later named entry can only tighten "*": the largest maximum and the
    # smallest minimum of every matching entry bind
    found = {}
    for entry in entries:
        if not matches(entry, port, mode):
            continue
        for key in ("input_ns", "output_ns"):
            if key in entry:
                low, high = entry[key]
                old_low, old_high = found.get(key, (low, high))
                found[key] = (min(low, old_low), max(high, old_high))
    return found


def clock_limits(entries, mode):
    for entry in entries:
        if matches(entry, "clk", mode):
            return entry["period_ns"] * 1000.0, [value * 1000.0 for value in entry["uncertainty_ns"]]
    fail(f"no clk entry for mode {mode}")


# ----------------------------------------------------------------------------
# Flat pin figures
# ----------------------------------------------------------------------------

def read_ports(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    with path.open() as handle:
        lines = (line for line in handle if not line.startswith("#"))
        for row in csv.DictReader(lines, delimiter="\t"):
            row["port"] = re.sub(r"\[\d+\]$", "", row["port"])
            rows.append(row)
    if not rows:
        fail(f"{path} holds no pins")
    return rows


def number(text):
    return None if text == "." else float(text)


# Outside time of one pin from the instance's mean register arrival, and its
# margin against the budget, which is positive when the top keeps within it
def outside(row, check, budget, period, uncertainty):
    clock = number(row["clock"])
    arrival = number(row["arrival"])
    required = number(row["required"])
    if clock is None or arrival is None:
        return None
    if check == "max":
        if row["direction"] == "input":
            used = arrival - clock
        else:
            used = period - uncertainty[1] - (required - clock)
        return used, budget - used
    if row["direction"] == "input":
        used = arrival - clock
    else:
        used = clock + uncertainty[0] - required
    return used, used - budget


def group_rows(rows, check, configs, mode):
    table = []
    for instance, level in PARTITIONS.items():
        entries = configs[level]
        period, uncertainty = clock_limits(entries["clock"], mode)
        pins = [row for row in rows if row["instance"] == instance]
        if not pins:
            fail(f"no pins of {instance}")
        for group, member in GROUPS:
            members = [row for row in pins if member(row["port"])]
            if not members:
                continue
            direction = members[0]["direction"]
            key = "input_ns" if direction == "input" else "output_ns"
            side = 1 if check == "max" else 0
            budgets = set()
            figures = []
            for row in members:
                limits = port_budget(entries["port"], row["port"], mode)
                if key not in limits:
                    continue
                budget = limits[key][side] * 1000.0
                budgets.add(budget)
                pin = outside(row, check, budget, period, uncertainty)
                if pin is not None:
                    figures.append((*pin, number(row["slack"])))
            if not budgets:
                continue
            budget_text = "/".join(f"{value:.0f}" for value in sorted(budgets))
            if not figures:
                table.append([instance, group, direction, str(len(members)), budget_text, "untimed", ".", "."])
                continue
            used, margin, _ = min(figures, key=lambda pin: pin[1])
            path_slack = min(pin[2] for pin in figures)
            table.append([instance, group, direction, str(len(members)), budget_text,
                          f"{used:.1f}", f"{margin:.1f}", f"{path_slack:.1f}"])
    return table


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------

def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def text(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, text(header), rule, *[text(row) for row in rows], rule])


def main():
    parser = argparse.ArgumentParser(description="Partition port budgets against flat timing")
    parser.add_argument("--setup", type=Path, default=Path("build/flat/ports_func_SS.tsv"))
    parser.add_argument("--hold", type=Path, default=Path("build/flat/ports_func_FF.tsv"))
    parser.add_argument("--lane", type=Path, default=Path("signoff/cmp_lane.toml"))
    parser.add_argument("--decoder", type=Path, default=Path("signoff/cmp_decoder.toml"))
    parser.add_argument("--mode", default="func")
    parser.add_argument("--output", type=Path, default=Path("build/flat/budget_table.rst"))
    arguments = parser.parse_args()

    configs = {"cmp_lane": load_config(arguments.lane), "cmp_decoder": load_config(arguments.decoder)}
    header = ["Instance", "Group", "Dir", "Pins", "Budget", "Flat", "Slack", "Path slack"]

    setup = group_rows(read_ports(arguments.setup), "max", configs, arguments.mode)
    hold = group_rows(read_ports(arguments.hold), "min", configs, arguments.mode)

    text = [
        f".. generated by scripts/budget_table.py from {arguments.setup} and {arguments.hold}",
        "",
        "The table below gives the maximum outside time of each port group at SS",
        "in ps, counted from the mean register clock arrival in the instance. The",
        "flat figure is that of the worst pin, and slack is the budget less it.",
        "Path slack is the worst flat setup slack at the group's pins.",
        "",
        simple_table(header, setup),
        "",
        "The table below gives the minimum outside time at FF from the same",
        "reference. Slack is the flat figure less the budget, and path slack is",
        "the worst flat hold slack.",
        "",
        simple_table(header, hold),
        "",
    ]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(text))
    print(f"budget_table: {arguments.output} written")


if __name__ == "__main__":
    main()
