#!/usr/bin/env python3
"""Power breakdown of a routed layout"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PORTS = ("core_clk", "axil_clk", "mask_clk")
MACRO_CLOCK_PINS = ("clk", "wclk", "rclk")


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cells with their pins, and the driver of each net."""
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    for master, name, body in CELL.findall(open(path).read()):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: unescape(net) for pin, net in PIN.findall(body)}
        cells[unescape(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (unescape(name), pin)
            else:
                loads[net].append((unescape(name), pin))
    if not cells:
        sys.exit(f"power_breakdown: no cells read from {path}")
    return cells, drivers, loads


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w\n"]:
            sys.exit(f"power_breakdown: {path} has an unknown header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: unparsed line in {path}: {line!r}")
            power[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
    return power


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_clock_gate(master):
    return master.startswith("ICG")


def is_buffer(master):
    return master.startswith(("BUF", "INV", "HB", "CKINV"))


def clock_network(cells, loads):
    """Cells of the clock trees, each register's clock, and the gate ahead of it."""
    tree = set()
    register_clock = {}
    register_gate = {}
    for port in CLOCK_PORTS:
        pending = [(port, None)]
        seen = set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master, pins = cells[name]
                if is_register(master) and pin == "CLK":
                    register_clock[name] = port
                    register_gate[name] = gate
                elif is_clock_gate(master) and pin == "CLK":
                    tree.add(name)
                    pending.append((pins["GCLK"], name))
                elif is_buffer(master) and pin == "A":
                    tree.add(name)
                    pending.append((pins["Y"], gate))
    return tree, register_clock, register_gate


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final Verilog netlist")
    parser.add_argument("instances", help="sign-off's power/instances.tsv")
    parser.add_argument("--limits", required=True, help="limits file with the macros' power allowances")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    print(f"power_breakdown: reading {args.netlist}", file=sys.stderr)
    cells, drivers, loads = read_netlist(args.netlist)
    power = read_power(args.instances)
    allowance = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]
    tree, register_clock, register_gate = clock_network(cells, loads)

    missing = [name for name in cells if name not in power and not cells[name][0].startswith(("FILLER", "TAP", "DECAP"))]
    if len(missing) > 0.01 * len(cells):
        sys.exit(f"power_breakdown: {len(missing)} cells have no power figure, for example {missing[:3]}")

    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    macros = []
    ungated = defaultdict(lambda: [0, 0.0])
    gated = defaultdict(lambda: [0, 0.0])
    for name, (master, _pins, ) in ((n, (c[0], c[1])) for n, c in cells.items()):
        if name not in power:
            continue
        _cell, internal, switching, leakage, total = power[name]
        if master in allowance:
            macros.append((name, master, internal, switching, leakage, allowance[master]))
            group = "macros (views)"
        elif is_clock_gate(master) and name in tree:
            group = "macro clock gates" if master.startswith("ICGx8DC") else "register clock gates"
        elif name in tree:
            group = "clock tree buffers"
        elif is_register(master):
            group = "registers"
            clock = register_clock.get(name, "none")
            table = gated if register_gate.get(name) else ungated
            table[clock][0] += 1
            table[clock][1] += internal
        elif master.startswith(("TAP", "FILLER", "DECAP")):
            group = "tap and fill"
        else:
            group = "other logic"
        entry = groups[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    allowance_total = sum(macro[5] for macro in macros)

    print(f"Power breakdown {args.title}".rstrip())
    print()
    print(f"{'part':<26}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total mW':>10}")
    grand = 0.0
    for group in ("macros (views)", "macro clock gates", "clock tree buffers", "register clock gates",
                  "registers", "other logic", "tap and fill"):
        count, internal, switching, leakage = groups.get(group, [0, 0.0, 0.0, 0.0])
        total = internal + switching + leakage
        grand += total
        print(f"{group:<26}{count:>8}{internal:>10.2f}{switching:>11.2f}{leakage:>9.2f}{total:>10.2f}")
    print(f"{'macro allowances':<26}{len(macros):>8}{'':>10}{'':>11}{'':>9}{allowance_total:>10.2f}")
    print(f"{'total':<26}{'':>8}{'':>10}{'':>11}{'':>9}{grand + allowance_total:>10.2f}")
    print()
    print(f"{'macro instance':<44}{'view':<20}{'internal':>9}{'switch':>8}{'leak':>7}{'allow':>7}{'total':>8}")
    for name, master, internal, switching, leakage, extra in sorted(macros):
        print(f"{name:<44}{master:<20}{internal:>9.3f}{switching:>8.3f}{leakage:>7.3f}{extra:>7.2f}"
              f"{internal + switching + leakage + extra:>8.3f}")
    print()
    print("registers by clock, ungated and behind a gate (internal power, mostly the clock pin)")
    print(f"{'clock':<10}{'ungated':>9}{'mW':>8}{'gated':>8}{'mW':>8}")
    for clock in sorted(set(ungated) | set(gated)):
        print(f"{clock:<10}{ungated[clock][0]:>9}{ungated[clock][1]:>8.2f}{gated[clock][0]:>8}{gated[clock][1]:>8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
