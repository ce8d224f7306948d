#!/usr/bin/env python3
"""Spare cells into a synthesized netlist"""
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Cell, Library, Netlist  # noqa: E402

# the flow's dont-use list; the swap to scan flops uses SDF itself
BARRED = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "DFFHQx4*", "DFFLQx4*", "DFFASRHQN*", "DHLx*", "DLLx*", "ICG*"]
TIE = "TIELOx1_ASAP7_75t_R"
# inputs that one tie cell may serve
TIE_LOADS = 32


def read_plan(path):
    """Groups in plan order: (name, copies, clock, [masters])."""
    groups = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#")[0].rstrip()
            if not text.strip():
                continue
            fields = text.split()
            if line[0].isspace():
                if not groups:
                    sys.exit(f"spare_cells: {path}:{number}: continuation before any group")
                cells = fields
            else:
                if len(fields) < 3 or not fields[1].isdigit():
                    sys.exit(f"spare_cells: {path}:{number}: expected GROUP COPIES CLOCK CELLS")
                groups.append((fields[0], int(fields[1]), fields[2], []))
                cells = fields[3:]
            for cell in cells:
                master, _, count = cell.partition("*")
                if count and not count.isdigit():
                    sys.exit(f"spare_cells: {path}:{number}: bad count in {cell}")
                groups[-1][3].extend([master] * int(count or 1))
    if not groups:
        sys.exit(f"spare_cells: {path} plans no spares")
    for name, _copies, _clock, masters in groups:
        if not masters:
            sys.exit(f"spare_cells: {path}: group {name} has no cells")
    return groups


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("plan", help="spare plan, such as compact/spares.txt")
    parser.add_argument("out", help="netlist with the spares")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    library = Library.asap7()
    before = len(netlist.cells)
    print(f"spare_cells: {before} cells in {args.netlist}")
    if any(cell.name.startswith("spare_") for cell in netlist.cells):
        sys.exit("spare_cells: the netlist already holds spare cells")

    groups = read_plan(args.plan)
    problems = []
    for name, _copies, clock, masters in groups:
        if not re.fullmatch(r"[a-z]+", name):
            problems.append(f"group name {name} is not one lower-case word")
        if netlist.ports.get(clock) != "input":
            problems.append(f"group {name}: clock {clock} is no input port")
        for master in set(masters):
            if master not in library.size:
                problems.append(f"group {name}: {master} is not in the kit")
            elif any(fnmatch.fnmatch(master, pattern) for pattern in BARRED):
                problems.append(f"group {name}: {master} is on the flow's dont-use list")
            elif is_flop(master) and not master.startswith("SDFH"):
                problems.append(f"group {name}: spare flop {master} is no SDFH scan flop")
    if problems:
        for problem in problems:
            print(f"spare_cells: {problem}")
        sys.exit(1)

    # Add each copy with its ties. Every input is tied low and every output
    # left open. A flop's clock goes on its group's clock port, and its scan
    # enable is tied low as well until the layout joins it to scan_en. The
    # layout finds the spares by name (spare_GROUP_COPY_INDEX).
    wires = []
    added = {}
    for name, copies, clock, masters in groups:
        for copy in range(copies):
            prefix = f"spare_{name}_{copy:02d}"
            spares = []
            for index, master in enumerate(masters):
                spares.append(Cell(master, f"{prefix}_{index:03d}", {}, []))
            inputs = []
            for spare in spares:
                for (master, pin), direction in library.direction.items():
                    if master != spare.master or "[" in pin or direction != "INPUT":
                        continue
                    if pin == "CLK":
                        spare.pins[pin] = [clock]
                    else:
                        inputs.append((spare, pin))
                    spare.order.append(pin)
            ties = []
            tie_count = max(1, -(-len(inputs) // TIE_LOADS))
            for number in range(tie_count):
                net = f"{prefix}_tie{number}_low"
                wires.append(net)
                ties.append(Cell(TIE, f"{prefix}_tie{number}", {"L": [net]}, ["L"]))
            # consecutive inputs share a tie, so each tie serves neighbouring cells
            for position, (spare, pin) in enumerate(inputs):
                spare.pins[pin] = [ties[position * tie_count // len(inputs)].pins["L"][0]]
            for cell in spares + ties:
                cell.order.sort()
                netlist.cells.append(cell)
                added.setdefault(name, []).append(cell)

    # declare the tie nets beside the others
    netlist.head = netlist.head.rstrip("\n") + "\n" + "".join(f"  wire {net};\n" for net in wires)
    netlist.write(args.out)

    total_cells = sum(len(cells) for cells in added.values())
    total_area = 0.0
    for name, cells in added.items():
        area = sum(library.size[cell.master] for cell in cells)
        total_area += area
        flops = sum(1 for cell in cells if is_flop(cell.master))
        ties = sum(1 for cell in cells if cell.master == TIE)
        print(f"spare_cells: group {name}: {len(cells)} cells ({flops} scan flops, {ties} ties), {area:.1f} um2")
    print(f"spare_cells: {total_cells} spare cells, {total_area:.1f} um2, "
          f"{100.0 * total_cells / before:.2f}% of the {before} cells before them")


if __name__ == "__main__":
    main()
