#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys

CHAINS = 16
DOMAINS = {chain: "core_clk" for chain in range(14)} | {14: "axil_clk", 15: "mask_clk"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def clean(net):
    return net.strip()


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    aliases = {clean(left): clean(right) for left, right in ASSIGN.findall(text)}
    return cells, drivers, aliases


def driver_of(net, drivers, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net, drivers.get(net)


# Follow a flop's clock pin back through buffers and clock gates to a port.
def clock_port(net, cells, drivers, aliases, cache):
    path = []
    while True:
        if net in cache:
            port = cache[net]
            break
        path.append(net)
        net, driver = driver_of(net, drivers, aliases)
        if driver is None:
            port = net
            break
        master, pins = cells[driver[0]]
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = pins.get("A")
        else:
            port = f"{master} {driver[0]}"
            break
    for visited in path:
        cache[visited] = port
    return port


# Walk each chain backwards from its scan output to its scan input.
def trace(chain, cells, drivers, aliases):
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    buffers = 0
    seen = set()
    while True:
        net, driver = driver_of(net, drivers, aliases)
        if net == f"scan_in[{chain}]":
            flops.reverse()
            return {"flops": flops, "inversions": inversions, "buffers": buffers, "error": None}
        if not net:
            return {"flops": flops, "error": f"{flops[-1]} has no scan input" if flops else "scan_out is open"}
        if driver is None:
            return {"flops": flops, "error": f"net {net} has no driver"}
        name, pin = driver
        if name in seen:
            return {"flops": flops, "error": f"loop at {name}"}
        seen.add(name)
        master, pins = cells[name]
        if master.startswith("SDF") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif re.match(r"(INV|CKINV)", master):
            inversions += 1
            buffers += 1
            net = pins.get("A", "")
        elif re.match(r"(BUF|HB)", master):
            buffers += 1
            net = pins.get("A", "")
        else:
            return {"flops": flops, "error": f"{master} {name} ({pin}) drives the chain"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--header", required=True, help="testbench parameters to write")
    parser.add_argument("--order", required=True, help="chain order to write")
    arguments = parser.parse_args()

    cells, drivers, aliases = read_netlist(arguments.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDF")}
    print(f"scan_chains: {len(cells)} cells, {len(scan_flops)} scan flops in {arguments.netlist}")
    if not scan_flops:
        print("scan_chains: no scan flop found")
        return 1

    errors = 0
    on_chains = {}
    clock_cache = {}
    results = []
    for chain in range(CHAINS):
        result = trace(chain, cells, drivers, aliases)
        flops = result["flops"]
        if result["error"] is None:
            clocks = {clock_port(cells[flop][1].get("CLK", ""), cells, drivers, aliases, clock_cache)
                      for flop in flops}
            if not flops:
                result["error"] = "no scan flop"
            elif clocks != {DOMAINS[chain]}:
                result["error"] = f"clocked by {', '.join(sorted(clocks))}, not {DOMAINS[chain]}"
        for flop in flops:
            if flop in on_chains:
                result["error"] = result["error"] or f"{flop} is also on chain {on_chains[flop]}"
            on_chains[flop] = chain
        if result["error"] is None:
            polarity = "inverted" if result["inversions"] % 2 else "true"
            print(f"trace chain {chain:2d}: {len(flops):5d} flops on {DOMAINS[chain]}, "
                  f"{result['inversions']} inversions, scan_out {polarity}")
        else:
            errors += 1
            print(f"trace chain {chain:2d}: FAIL, {result['error']} "
                  f"({len(flops)} flops traced back from scan_out)")
        results.append(result)

    # check that every scan flop is on exactly one chain
    off_chains = sorted(scan_flops - set(on_chains))
    if off_chains:
        errors += 1
        print(f"trace: FAIL, {len(off_chains)} scan flops on no chain, first {off_chains[0]}")
    else:
        print(f"trace: all {len(scan_flops)} scan flops are on a chain")

    # write the tables for the report and the testbench
    with open(arguments.table, "w") as table:
        table.write("chain clock flops inversions polarity status\n")
        for chain, result in enumerate(results):
            length = len(result["flops"])
            if result["error"] is None:
                polarity = "inverted" if result["inversions"] % 2 else "true"
                table.write(f"{chain} {DOMAINS[chain]} {length} {result['inversions']} {polarity} ok\n")
            else:
                table.write(f"{chain} {DOMAINS[chain]} {length} - - broken\n")
    with open(arguments.order, "w") as order:
        for chain, result in enumerate(results):
            if result["error"] is None:
                for position, flop in enumerate(result["flops"]):
                    order.write(f"{chain} {position} {flop}\n")
    lengths = [len(result["flops"]) if result["error"] is None else 0 for result in results]
    inverts = [result["inversions"] % 2 if result["error"] is None else 0 for result in results]
    with open(arguments.header, "w") as header:
        header.write("// Generated by scripts/scan_chains.py from the placed netlist\n")
        header.write(f"localparam int CHAINS = {CHAINS};\n")
        header.write(f"localparam int LONGEST = {max(lengths)};\n")
        header.write("int chain_length [CHAINS];\n")
        header.write("bit chain_inverts [CHAINS];\n")
        header.write("initial begin\n")
        for chain in range(CHAINS):
            header.write(f"  chain_length[{chain}] = {lengths[chain]};\n")
            header.write(f"  chain_inverts[{chain}] = {inverts[chain]};\n")
        header.write("end\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
