#!/usr/bin/env python3
"""Functional ECO patch"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]*);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
FAMILY = re.compile(r"^([A-Z0-9]+?)(x[0-9p].*|xp.*)_ASAP7_75t_(R|L|SL)$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|MAJI|HA)\d*$")
REGISTER = re.compile(r"^(DFF|SDF)")
CONSTANT = re.compile(r"^\d*'[bh][01]+$")


def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def family(master):
    match = FAMILY.match(master)
    name = match.group(1) if match else master
    if name == "BUF" or name.startswith("HB"):
        return "BUF"
    if name == "CKINVDC":
        return "INV"
    if name in ("SDFH", "SDFL"):
        return f"DFF{name[3]}QN"
    return name


def pin_group(cell_family, pin):
    if SYMMETRIC.match(cell_family) or (cell_family == "FA" and pin in ("A", "B")):
        return "*"
    return re.sub(r"\d+$", "", pin)


def read_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1].rstrip(";")
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = open(path).read()
        self.path = path
        self.directions = directions
        self.cells = {}
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            if master not in directions:
                sys.exit(f"eco_patch: {path}: no LEF view of {master}")
            pins = {}
            for pin, expression in PIN.findall(body):
                expression = expression.strip()
                if expression.startswith("{"):
                    parts = re.split(r",\s*", expression[1:-1].strip())
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - index}]"] = net_name(part)
                else:
                    pins[pin] = net_name(expression)
            self.cells[net_name(name)] = (master, pins)
        self.ports = {}
        for kind, bits, names in PORT.findall(text):
            for name in names.split(","):
                name = net_name(name)
                if bits:
                    high, low = map(int, bits[1:-1].split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                elif name:
                    self.ports[name] = kind
        self.aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(text)}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.by_register = {}
        for name, (master, _) in self.cells.items():
            if REGISTER.match(master):
                self.by_register[re.sub(r"\$.*$", "", name)] = name
        print(f"eco_patch: {len(self.cells)} cells, {len(self.by_register)} registers in {path}")

    def is_output(self, master, pin):
        return self.directions[master].get(pin, "INPUT") == "OUTPUT"

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(master, pin)}

    def outputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.is_output(master, pin)}

    # Follow a net back through buffers and inverter pairs to the net that
    # carries the same value at its source.
    def root(self, net):
        for _ in range(64):
            net = self.aliases.get(net, net)
            driver = self.drivers.get(net)
            if driver is None:
                return net
            master, pins = self.cells[driver[0]]
            if family(master) == "BUF":
                net = pins["A"]
                continue
            if family(master) == "INV":
                inner = self.drivers.get(pins["A"])
                if inner and family(self.cells[inner[0]][0]) == "INV":
                    net = self.cells[inner[0]][1]["A"]
                    continue
            return net
        sys.exit(f"eco_patch: buffer loop at {net}")

    def register(self, rtl_name):
        name = self.by_register.get(rtl_name)
        if name is None:
            sys.exit(f"eco_patch: no register {rtl_name} in {self.path}")
        return name

    def gate_key(self, name, lookup):
        master, _ = self.cells[name]
        cell_family = family(master)
        groups = collections.defaultdict(list)
        for pin, net in self.inputs(name).items():
            mapped = lookup(self.root(net))
            if mapped is None:
                return None
            groups[pin_group(cell_family, pin)].append(mapped)
        return cell_family, tuple(sorted((group, tuple(sorted(nets))) for group, nets in groups.items()))


def is_logic(netlist, name):
    master = netlist.cells[name][0]
    return bool(FAMILY.match(master)) and not (REGISTER.match(master)
                                               or family(master) in ("BUF", "ICG", "TIEHI", "TIELO"))


# Map the revised netlist's nets onto the start's: ports and same-named
# registers, clock gates and macros first, then every gate whose inputs
# are mapped and that has a twin of the same function on the same nets.
def match(revised, start):
    mapping = {}
    for port in revised.ports.keys() & start.ports.keys():
        mapping[revised.root(port)] = start.root(port)
    for name, (master, _) in revised.cells.items():
        other = start.cells.get(name)
        if other is None or re.match(r"^_\d+_$", name) or family(other[0]) != family(master):
            continue
        for pin, net in revised.outputs(name).items():
            if pin in other[1]:
                mapping[revised.root(net)] = start.root(other[1][pin])
    table = {}
    for name in start.cells:
        if not is_logic(start, name):
            continue
        key = start.gate_key(name, lambda net: net)
        for pin, net in start.outputs(name).items():
            table[(key, pin)] = start.root(net)
    pending = [name for name in revised.cells if is_logic(revised, name)]
    while pending:
        left = []
        for name in pending:
            key = revised.gate_key(name, mapping.get)
            if key is None:
                left.append(name)
                continue
            for pin, net in revised.outputs(name).items():
                twin = table.get((key, pin))
                if twin is not None:
                    mapping[revised.root(net)] = twin
        if len(left) == len(pending):
            break
        pending = left
    return mapping


class Patch:
    def __init__(self):
        self.records = []
        self.nets = 0
        self.cells = collections.Counter()

    def new_net(self):
        self.nets += 1
        name = f"eco_net_{self.nets}"
        self.records.append(("net", name))
        return name

    def new_cell(self, name, master, origin):
        self.cells[origin] += 1
        self.records.append(("cell", name, master))

    def write(self, path):
        with open(path, "w") as handle:
            for record in self.records:
                handle.write(" ".join("{" + field + "}" for field in record) + "\n")


# Copy a net's cone from the revised netlist, back to mapped nets and new
# registers. Returns the start or new net that carries it.
def copy_cone(net, revised, mapping, patch, state, origin):
    root = revised.root(net)
    if root in mapping:
        return mapping[root]
    if CONSTANT.match(root):
        sys.exit(f"eco_patch: constant {root} in the cone of {origin}")
    if root in state["register_nets"]:
        return state["register_nets"][root]
    driver = revised.drivers.get(root)
    if driver is None:
        sys.exit(f"eco_patch: net {root} of the revised netlist has no driver and no twin")
    name, _ = driver
    if not is_logic(revised, name):
        sys.exit(f"eco_patch: the cone of {origin} reaches {name}, which the start lacks")
    if name not in state["copied"]:
        state["copied"][name] = {pin: patch.new_net() for pin in revised.outputs(name)}
        cell = f"eco_cone_{len(state['copied'])}"
        patch.new_cell(cell, revised.cells[name][0], origin)
        for pin, new_net in state["copied"][name].items():
            patch.records.append(("pin", cell, pin, new_net))
        for pin, input_net in revised.inputs(name).items():
            patch.records.append(("pin", cell, pin,
                                  copy_cone(input_net, revised, mapping, patch, state, origin)))
    return state["copied"][name][driver[1]]


# Functional loads of a register's QN net. A buffer moves whole unless its
# tree reaches the scan chain: a scan input, or the cell that drives a scan
# output port.
def is_scan_load(name, pin, start):
    if pin == "SI":
        return True
    master = start.cells[name][0]
    return family(master) in ("BUF", "INV") and any(net in start.ports for net in start.outputs(name).values())


def reaches_scan(net, start):
    for name, pin in start.loads.get(net, []):
        if is_scan_load(name, pin, start):
            return True
        if family(start.cells[name][0]) == "BUF" and reaches_scan(start.cells[name][1]["Y"], start):
            return True
    return False


def functional_loads(net, start):
    moves = []
    for name, pin in start.loads.get(net, []):
        if is_scan_load(name, pin, start):
            continue
        if family(start.cells[name][0]) == "BUF" and reaches_scan(start.cells[name][1]["Y"], start):
            moves += functional_loads(start.cells[name][1]["Y"], start)
            continue
        moves.append((name, pin))
    return moves


def scan_master(master):
    match = re.match(r"^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$", master)
    if not match:
        sys.exit(f"eco_patch: no scan twin for {master}")
    edge, size, threshold = match.groups()
    return f"SDF{edge}x{size}_ASAP7_75t_{threshold}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files for pin directions")
    parser.add_argument("--changed", action="append", default=[],
                        help="pattern of RTL register names whose next state changed")
    parser.add_argument("--splice", nargs=2, action="append", default=[], metavar=("NETLIST", "MAP"),
                        help="module netlist and its port map")
    parser.add_argument("--out", required=True, help="patch to write")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    start = Netlist(arguments.start, directions)
    revised = Netlist(arguments.revised, directions)
    mapping = match(revised, start)
    print(f"eco_patch: {len(mapping)} nets of the revised netlist matched in the start")

    # new registers and registers whose next state changed
    new_registers = sorted(set(revised.by_register) - set(start.by_register))
    changed = sorted(rtl for rtl in revised.by_register
                     if rtl in start.by_register and any(re.fullmatch(p, rtl) for p in arguments.changed))
    for pattern in arguments.changed:
        if not any(re.fullmatch(pattern, rtl) for rtl in changed):
            sys.exit(f"eco_patch: no register matches {pattern}")
    gone = sorted(set(start.by_register) - set(revised.by_register))
    if gone:
        sys.exit(f"eco_patch: {len(gone)} registers of the start are gone, first {gone[0]}")
    print(f"eco_patch: new registers {' '.join(new_registers) or 'none'}")
    print(f"eco_patch: changed registers {' '.join(changed) or 'none'}")

    patch = Patch()
    state = {"copied": {}, "register_nets": {}}

    # create the new registers and their output nets first, so that cones
    # can end on them
    register_out = {}
    for rtl in new_registers:
        name = revised.register(rtl)
        master = revised.cells[name][0]
        patch.new_cell(name, scan_master(master), rtl)
        for pin, net in revised.outputs(name).items():
            new_net = patch.new_net()
            state["register_nets"][revised.root(net)] = new_net
            register_out[rtl] = new_net
            patch.records.append(("pin", name, pin, new_net))

    # next-state cones
    for rtl in new_registers:
        name = revised.register(rtl)
        data = copy_cone(revised.cells[name][1]["D"], revised, mapping, patch, state, rtl)
        patch.records.append(("pin", name, "D", data))
        clock = revised.root(revised.cells[name][1]["CLK"])
        siblings = sorted(start.by_register[other] for other, cell in revised.by_register.items()
                          if other in start.by_register
                          and revised.root(revised.cells[cell][1]["CLK"]) == clock)
        if not siblings:
            sys.exit(f"eco_patch: no register of the start shares the clock of {rtl}")
        patch.records.append(("flop", name, *siblings))
    for rtl in changed:
        name = revised.register(rtl)
        data = copy_cone(revised.cells[name][1]["D"], revised, mapping, patch, state, rtl)
        start_name = start.register(rtl)
        if data == start.root(start.cells[start_name][1]["D"]):
            print(f"eco_patch: {rtl} keeps its next state")
            continue
        patch.records.append(("move", start_name, "D", data))

    # splice modules between registers and their loads
    for module_path, map_path in arguments.splice:
        module = Netlist(module_path, directions)
        port_nets = {}
        for line in open(map_path):
            words = line.split("#")[0].split()
            if not words:
                continue
            kind, port, rtl = words
            if port not in module.ports:
                sys.exit(f"eco_patch: {map_path}: {module_path} has no port {port}")
            if rtl in register_out:
                qn = register_out[rtl]
            else:
                qn = start.cells[start.register(rtl)][1]["QN"]
            if kind == "in":
                port_nets[port] = qn
            elif kind == "out":
                new_net = patch.new_net()
                port_nets[port] = new_net
                for name, pin in functional_loads(qn, start):
                    patch.records.append(("move", name, pin, new_net))
            else:
                sys.exit(f"eco_patch: {map_path}: unknown kind {kind}")
        missing = sorted(set(module.ports) - set(port_nets))
        if missing:
            sys.exit(f"eco_patch: {map_path} leaves {len(missing)} ports open, first {missing[0]}")
        local = {}
        prefix = re.sub(r"\W", "_", module_path.split("/")[-1].rsplit(".", 1)[0])
        for index, (name, (master, pins)) in enumerate(sorted(module.cells.items()), 1):
            cell = f"eco_{prefix}_{index}"
            patch.new_cell(cell, master, prefix)
            for pin, net in pins.items():
                net = module.aliases.get(net, net)
                if net in port_nets:
                    target = port_nets[net]
                else:
                    if net not in local:
                        local[net] = patch.new_net()
                    target = local[net]
                patch.records.append(("pin", cell, pin, target))
        for port, kind in module.ports.items():
            if kind == "output" and module.drivers.get(port) is None:
                sys.exit(f"eco_patch: output {port} of {module_path} has no driver")

    patch.write(arguments.out)
    for origin, count in patch.cells.items():
        print(f"eco_patch: {count} cells for {origin}")
    moves = sum(1 for record in patch.records if record[0] == "move")
    print(f"eco_patch: {sum(patch.cells.values())} cells, {patch.nets} nets, {moves} pins moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
