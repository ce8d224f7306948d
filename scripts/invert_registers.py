#!/usr/bin/env python3
"""Registers stored inverted: choose them, and apply the list to a netlist.

Every flip-flop of the kit's scan library has only an inverted output, so
synthesis puts an inverter behind each register whose value is read true.
Where that inverter is the flip-flop's only load and the flip-flop's data
comes from an inverter that serves it alone, storing the register's
complement takes both inverters out: the readers take the flip-flop's
output directly, and its data pin takes the input of the data inverter.
The stored value is then the complement of the register's value, and so
is its reset value (the reset acts in the logic before the data
inverter) and the value that scan shifts in and out of it.

select  NETLIST HOLD_TABLE LIST [--margin PS] [--inverter PS]
        Chooses the registers. A register is taken only where the hold
        slack of its paths at the fast corner, in the layout that the hold
        table was measured on, exceeds the hold repair margin plus the
        delay of the inverter that comes off each path, since that
        inverter is the only delay on many of them (macro inputs, register
        copies). Registers are taken one at a time in netlist order, each
        on the netlist as the registers before it left it. Writes the list.

apply   NETLIST LIST OUT
        Applies a list to a synthesized netlist of the same RTL. A listed
        register whose inverters are not there as the list says fails the
        run, so a list never silently drops out of a later synthesis.
"""
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library, Netlist, connectivity  # noqa: E402

HEADER = "# Registers stored inverted"


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


def plain(name):
    """A name without Verilog's escape and the layout database's backslashes."""
    return name.replace("\\", "")


class Editor:
    """The netlist with its connectivity, kept current as registers are inverted."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.by_name = {plain(cell.name): cell for cell in netlist.cells}
        self.drivers, self.loads = connectivity(netlist, library)
        self.removed = set()
        self.dead_nets = set()

    def candidate(self, name):
        """The register's two inverters, or the reason it can't be inverted."""
        cell = self.by_name.get(plain(name))
        if cell is None or cell.name in self.removed:
            return None, "not in the netlist"
        if not is_flop(cell.master) or "QN" not in cell.pins or "D" not in cell.pins:
            return None, f"{cell.master} is no flip-flop with D and QN"
        q_net, d_net = cell.pins["QN"][0], cell.pins["D"][0]
        if q_net in self.netlist.ports:
            return None, "its output is a port"
        q_loads = self.loads.get(q_net, [])
        if len(q_loads) != 1 or not q_loads[0][0].master.startswith("INV"):
            return None, "its output has other loads than one inverter"
        q_inverter = q_loads[0][0]
        if q_inverter.pins["Y"][0] in self.netlist.ports:
            return None, "its output inverter drives a port"
        driver = self.drivers.get(d_net)
        if driver is None or not driver[0].master.startswith("INV"):
            return None, "its data pin has no inverter before it"
        d_inverter = driver[0]
        if len(self.loads.get(d_net, [])) != 1 or d_net in self.netlist.ports:
            return None, "its data inverter has other loads"
        if d_inverter is q_inverter:
            return None, "one inverter on both pins"
        return (cell, q_inverter, d_inverter), ""

    def invert(self, cell, q_inverter, d_inverter):
        q_net, d_net = cell.pins["QN"][0], cell.pins["D"][0]
        q_out = q_inverter.pins["Y"][0]
        d_in = d_inverter.pins["A"][0]
        # the inverter's readers take the flip-flop's output
        for load, pin, bit in self.loads.get(q_out, []):
            bits = load.pins[pin]
            bits[len(bits) - 1 - bit] = q_net
            self.loads.setdefault(q_net, []).append((load, pin, bit))
        self.loads[q_net] = [entry for entry in self.loads[q_net] if entry[0] is not q_inverter]
        self.loads.pop(q_out, None)
        self.drivers.pop(q_out, None)
        # the data pin takes the data inverter's input
        cell.pins["D"] = [d_in]
        self.loads[d_in] = [entry for entry in self.loads.get(d_in, []) if entry[0] is not d_inverter]
        self.loads[d_in].append((cell, "D", 0))
        self.loads.pop(d_net, None)
        self.drivers.pop(d_net, None)
        self.removed.update((q_inverter.name, d_inverter.name))
        self.dead_nets.update((q_out, d_net))

    def write(self, path):
        # drop the declarations of the nets that went with the inverters
        head = self.netlist.head
        if self.dead_nets:
            lines = []
            for line in head.splitlines(keepends=True):
                match = re.match(r"^\s*wire\s+(\\\S+|\S+?)\s*;\s*$", line)
                if match and match.group(1).strip() in self.dead_nets:
                    continue
                lines.append(line)
            self.netlist.head = "".join(lines)
        self.netlist.write(path, removed=self.removed)


def read_hold(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"invert_registers: unread line in {path}: {line.strip()}")
            table[plain(fields[0])] = [None if value == "-" else float(value) for value in fields[1:]]
    if not table:
        sys.exit(f"invert_registers: no registers in {path}")
    return table


def read_list(path):
    names = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            names.append(line.split("\t")[0].strip())
    return names


def select(args):
    netlist = Netlist(args.netlist)
    library = Library.asap7()
    editor = Editor(netlist, library)
    hold = read_hold(args.hold)
    taken, reasons = [], {}
    rows = []
    for cell in list(netlist.cells):
        if not is_flop(cell.master):
            continue
        found, reason = editor.candidate(cell.name)
        if found is None:
            reasons[reason] = reasons.get(reason, 0) + 1
            continue
        if plain(cell.name) not in hold:
            reasons["not in the layout's hold table"] = reasons.get("not in the layout's hold table", 0) + 1
            continue
        d_slack, q_slack, q_delay, d_delay = hold[plain(cell.name)]
        q_need = args.margin + max(q_delay or 0.0, args.inverter)
        d_need = args.margin + max(d_delay or 0.0, args.inverter)
        if d_slack is None or q_slack is None:
            reasons["an untimed path"] = reasons.get("an untimed path", 0) + 1
            continue
        if q_slack <= q_need or d_slack <= d_need:
            reasons["hold slack at the fast corner too small"] = reasons.get("hold slack at the fast corner too small", 0) + 1
            continue
        editor.invert(*found)
        taken.append(plain(cell.name))
        rows.append(f"{plain(cell.name)}\t{plain(found[1].name)}\t{plain(found[2].name)}\t{d_slack:.1f}\t{q_slack:.1f}")
    with open(args.list, "w") as handle:
        handle.write(f"{HEADER}, written by scripts/invert_registers.py select\n")
        handle.write(f"# from {os.path.basename(args.netlist)} and hold slack at the fast corner in "
                     f"{os.path.basename(args.hold)}, margin {args.margin:g} ps plus each inverter's delay "
                     f"(at least {args.inverter:g} ps)\n")
        handle.write("# register\toutput inverter\tdata inverter\tdata pin hold slack ps\toutput hold slack ps\n")
        for row in rows:
            handle.write(row + "\n")
    area = sum(library.size[editor.by_name[plain(name)].master] for name in editor.removed)
    print(f"invert_registers: {len(taken)} registers stored inverted, {len(editor.removed)} inverters "
          f"({area:.1f} um2) out; list in {args.list}")
    for reason, count in sorted(reasons.items(), key=lambda item: -item[1]):
        print(f"invert_registers: {count} registers left as they are: {reason}")


def apply(args):
    netlist = Netlist(args.netlist)
    library = Library.asap7()
    editor = Editor(netlist, library)
    names = read_list(args.list)
    if not names:
        # an empty list passes the netlist on byte for byte
        shutil.copyfile(args.netlist, args.out)
        print(f"invert_registers: {args.list} lists no registers; {args.out} is the netlist as synthesized")
        return
    failures = []
    for name in names:
        found, reason = editor.candidate(name)
        if found is None:
            failures.append(f"{name}: {reason}")
            continue
        editor.invert(*found)
    if failures:
        for failure in failures[:20]:
            print(f"invert_registers: {failure}")
        sys.exit(f"invert_registers: FAIL, {len(failures)} of {len(names)} listed registers can't be stored inverted")
    area = sum(library.size[editor.by_name[plain(name)].master] for name in editor.removed)
    editor.write(args.out)
    print(f"invert_registers: {len(names)} registers stored inverted, {len(editor.removed)} inverters "
          f"({area:.1f} um2) out; written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    choose = commands.add_parser("select")
    choose.add_argument("netlist")
    choose.add_argument("hold")
    choose.add_argument("list")
    choose.add_argument("--margin", type=float, default=20.0, help="hold repair margin, ps")
    choose.add_argument("--inverter", type=float, default=10.0,
                        help="least inverter delay counted, ps, where the layout has none to measure")
    use = commands.add_parser("apply")
    use.add_argument("netlist")
    use.add_argument("list")
    use.add_argument("out")
    args = parser.parse_args()
    if args.command == "select":
        select(args)
    else:
        apply(args)


if __name__ == "__main__":
    main()
