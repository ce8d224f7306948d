#!/usr/bin/env python3
"""Gate to change for the equivalence test"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN"}
REGISTER_PREFIXES = ("SDF", "DFF")
STATE_PREFIXES = ("SDF", "DFF", "ICG", "fake")


def read_netlist(path):
    text = open(path).read()
    header, body = text.split(");", 1)
    outputs = []
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        high, low, name = match.groups()
        if high is None:
            outputs.append(name)
        else:
            outputs += [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]

    # every instance with its pins, in netlist order
    cells = {}
    drivers = {}
    pattern = r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);"
    for match in re.finditer(pattern, body, re.M | re.S):
        master, name, pin_text = match.groups()
        if master in ("wire", "input", "output", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pin_text)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return outputs, cells, drivers


def fan_in(net, cells, drivers):
    """Gates and state cells behind a net, up to the first state cell."""
    gates, states, seen, stack = [], set(), set(), [net]
    while stack:
        name = drivers.get(stack.pop())
        if name is None or name in seen:
            continue
        seen.add(name)
        master, pins = cells[name]
        if master.startswith(STATE_PREFIXES):
            states.add(name)
            continue
        gates.append(name)
        stack += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    return gates, states


def main():
    outputs, cells, drivers = read_netlist(sys.argv[1])

    # registers that reach an output port through logic alone
    registers = set()
    for port in outputs:
        registers |= {name for name in fan_in(port, cells, drivers)[1]
                      if cells[name][0].startswith(REGISTER_PREFIXES)}

    # Take a gate of their next-state logic, so that a change shows at an
    # output one clock later rather than after a long run.
    candidates = set()
    for register in registers:
        gates = fan_in(cells[register][1]["D"], cells, drivers)[0]
        candidates |= {gate for gate in gates if cells[gate][0].startswith("AND2x2_")}
    for name in cells:
        if name in candidates:
            print(name)
            return 0
    return 1


if __name__ == "__main__":
    sys.exit(main())
