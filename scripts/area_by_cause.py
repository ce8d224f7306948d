#!/usr/bin/env python3
"""Start area of a synthesized netlist by cause.

Cells are sorted into flip-flops, inverters on flip-flop outputs (split by
what the inverter drives: flip-flops only, macro pins, ports, other logic;
a mix counts under the first of other logic, macro pins, ports), clock
gates, buffers, ties, other logic and macros, with count and area from
the cells' LEF sizes. An inverter on a flip-flop output whose flip-flop
drives nothing else is one that storing the register's complement can
take out; those are counted apart.

usage: area_by_cause.py NETLIST [--core-area UM2] [--json OUT]
"""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, Netlist, connectivity  # noqa: E402


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--core-area", type=float, help="core area in um2, to give the start utilization")
    parser.add_argument("--json", help="write the figures as JSON")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    library = Library.asap7()
    drivers, loads = connectivity(netlist, library)
    if not netlist.cells:
        sys.exit("area_by_cause: no cells read")

    groups = {}

    def add(group, cell):
        entry = groups.setdefault(group, [0, 0.0])
        entry[0] += 1
        if cell.master not in library.size:
            sys.exit(f"area_by_cause: no size for {cell.master}")
        entry[1] += library.size[cell.master]

    for cell in netlist.cells:
        master = cell.master
        if master in library.macro:
            add("macros", cell)
        elif is_flop(master):
            add("flip-flops", cell)
        elif master.startswith("ICG"):
            add("clock gates", cell)
        elif master.startswith(("BUF", "HB")):
            add("buffers", cell)
        elif master.startswith("TIE"):
            add("ties", cell)
        elif master.startswith("INV"):
            source = drivers.get(cell.pins["A"][0])
            if source is None or not is_flop(source[0].master):
                add("other inverters", cell)
                continue
            output = cell.pins["Y"][0]
            kinds = set()
            for load, _pin, _bit in loads.get(output, []):
                if load.master in library.macro:
                    kinds.add("macro pins")
                elif is_flop(load.master):
                    kinds.add("flip-flops only")
                else:
                    kinds.add("other logic")
            if output in netlist.ports:
                kinds.add("ports")
            for kind in ("other logic", "macro pins", "ports", "flip-flops only"):
                if kind in kinds:
                    break
            else:
                kind = "unread"
            flop_loads = loads.get(cell.pins["A"][0], [])
            alone = len(flop_loads) == 1 and cell.pins["A"][0] not in netlist.ports
            add(f"inverters on flip-flop outputs, to {kind}", cell)
            add(f"  the flip-flop's only load, to {kind}" if alone else f"  beside other loads of the flip-flop, to {kind}", cell)
        else:
            add("other logic", cell)

    # sub-rows (indented) split a row above them and are not added again
    top = {group: value for group, value in groups.items() if not group.startswith(" ")}
    total = sum(area for _count, area in top.values())
    standard = total - groups.get("macros", [0, 0.0])[1]
    standard_cells = sum(count for group, (count, _area) in top.items() if group != "macros")
    order = ["flip-flops"]
    for kind in ("flip-flops only", "macro pins", "ports", "other logic", "unread"):
        order += [f"inverters on flip-flop outputs, to {kind}", f"  the flip-flop's only load, to {kind}",
                  f"  beside other loads of the flip-flop, to {kind}"]
    order += ["other inverters", "clock gates", "buffers", "ties", "other logic", "macros"]
    print(f"{'cause':58s} {'cells':>7s} {'um2':>10s}")
    for group in order:
        if group not in groups:
            continue
        count, area = groups[group]
        print(f"{group:58s} {count:7d} {area:10.1f}")
    print(f"{'standard cells':58s} {standard_cells:7d} {standard:10.1f}")
    print(f"{'all, macros included':58s} {'':7s} {total:10.1f}")
    if args.core_area:
        print(f"start utilization {100.0 * total / args.core_area:.2f}% of {args.core_area:.1f} um2")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"groups": groups, "standard_cells": standard_cells, "standard_area": standard, "total_area": total}, handle, indent=1)


if __name__ == "__main__":
    main()
