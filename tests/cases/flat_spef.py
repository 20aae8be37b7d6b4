#!/usr/bin/env python3
# ============================================================================
# flat_spef.py  Star parasitics for the small flat-timing netlists
# ============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "GCLK", "out_data"}
NODE_CAP_FF = 0.4
WIRE_KOHM = 0.02


def fail(message):
    print(f"flat_spef: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    found = re.search(r"^module (\w+)", text, re.M)
    if not found:
        fail(f"{path} holds no module")
    ports = {}
    for way, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports.update({f"{name}[{bit}]": way for bit in range(low, high + 1)})
            else:
                ports[name] = way
    nets = {}
    for cell, instance, body in re.findall(r"^\s*(\w+)\s+(u_\w+)\s*\((.*?)\);", text, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", body):
            if net.strip():
                way = "O" if pin in OUTPUT_PINS else "I"
                nets.setdefault(net.strip(), []).append((f"{instance}:{pin}", way, cell))
    return found.group(1), ports, nets


def main():
    parser = argparse.ArgumentParser(description="Star parasitics for a small gate-level netlist")
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("--load", action="append", default=[], metavar="NET=FF",
                        help="capacitance at each node of NET, on 2 kohm wires")
    arguments = parser.parse_args()

    heavy = {}
    for item in arguments.load:
        net, _, value = item.partition("=")
        heavy[net] = float(value)
    design, ports, nets = read_netlist(arguments.netlist)
    for net in heavy:
        if net not in nets:
            fail(f"{net} is no net of {arguments.netlist}")

    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "none"',
             '*PROGRAM "flat_spef.py"', '*VERSION "0"', '*DESIGN_FLOW "NETLIST_TYPE_VERILOG"',
             "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
             "*R_UNIT 1 KOHM", "*L_UNIT 1 UH", "", "*PORTS"]
    lines += [f"{name} {'I' if way == 'input' else 'O'}" for name, way in ports.items()]
    lines.append("")

    # Each net is a star from its driver, with one node for every pin
    for net, pins in nets.items():
        if net in ports:
            pins = [(net, "I" if ports[net] == "input" else "O", None)] + pins
        drivers = [pin for pin in pins if (pin[2] is None) == (pin[1] == "I")]
        if len(drivers) != 1:
            fail(f"net {net} has {len(drivers)} drivers")
        driver = drivers[0][0]
        loads = [pin[0] for pin in pins if pin[0] != driver]
        if not loads:
            continue
        cap = heavy.get(net, NODE_CAP_FF)
        resistance = 2.0 if net in heavy else WIRE_KOHM
        lines += [f"*D_NET {net} {cap * len(pins):.4f}", "*CONN"]
        for name, way, cell in pins:
            lines.append(f"*P {name} {way}" if cell is None else f"*I {name} {way} *D {cell}")
        lines.append("*CAP")
        lines += [f"{index} {name} {cap:.4f}" for index, name in enumerate([driver] + loads, 1)]
        lines.append("*RES")
        lines += [f"{index} {driver} {name} {resistance:.4f}" for index, name in enumerate(loads, 1)]
        lines += ["*END", ""]

    with open(arguments.spef, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
