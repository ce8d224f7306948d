#!/usr/bin/env python3
"""Gate with two pins swapped, for the compact revision B equivalence test

usage: compact_eco_pick_gate.py NETLIST REGISTER OUT

Walks back from the register's data pin to the nearest gate whose first
input and its other-term input (A1 and B, or A1 and B1) can be swapped, and
writes a copy of the netlist with their nets swapped.
"""
import re
import sys

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "ICG", "fake")
SWAPS = (("A1", "B"), ("A1", "B1"))
CELL = re.compile(r"^(\s*)(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) != 4:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    path, register, out = sys.argv[1:]
    text = open(path).read()

    # every instance with its pins, and the driver of each net
    cells = {}
    drivers = {}
    for match in CELL.finditer(text):
        _, master, name, pin_text = match.groups()
        if master in ("wire", "input", "output", "assign", "module"):
            continue
        pins = dict(PIN.findall(pin_text))
        cells[name] = (master, pins, match)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    # the register's data net
    flop = next((name for name in cells if name.startswith("\\" + register + "$")), None)
    if flop is None:
        print(f"compact_eco_pick_gate: no register {register} in {path}", file=sys.stderr)
        return 1
    start = cells[flop][1].get("D")

    # nearest gate with a swap that changes its function
    queue, seen = [start], {start}
    while queue:
        net = queue.pop(0)
        name = drivers.get(net)
        if name is None:
            continue
        master, pins, match = cells[name]
        if master.startswith(SEQUENTIAL):
            continue
        for first, second in SWAPS:
            if first in pins and second in pins and pins[first] != pins[second]:
                body = match.group(0)
                swapped = re.sub(r"\.(" + first + "|" + second + r")\(",
                                 lambda pin: "." + (second if pin.group(1) == first else first) + "(", body)
                with open(out, "w") as handle:
                    handle.write(text[:match.start()] + swapped + text[match.end():])
                print(f"{name} {master} {first} {pins[first]} {second} {pins[second]}")
                return 0
        for pin, driven in pins.items():
            if pin not in OUTPUT_PINS and driven not in seen:
                seen.add(driven)
                queue.append(driven)
    print(f"compact_eco_pick_gate: no gate with {SWAPS} in the cone of {register}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
