#!/usr/bin/env python3
"""Label guard on the compact derivative's spares"""
import argparse
import contextlib
import io
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import Netlist, functional_loads, read_directions  # noqa: E402
from netlist import Library  # noqa: E402
from spare_assignment import MASTER, drive_steps, read_spares, spare_type  # noqa: E402

FLOP = re.compile(r"^(SDF|DFF)")
TIE = re.compile(r"^TIE(LO|HI)x")
SCAN_PINS = ("SI", "SE", "CLK")


def fail(message):
    print(f"spare_patch: FAIL {message}")
    sys.exit(1)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def half_perimeter(points):
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def matches(master, kinds):
    """A master of one of the kinds: a master's name up to any point before its drive or threshold voltage."""
    for kind in kinds:
        if master == kind or (master.startswith(kind) and master[len(kind)] in "x_"):
            return True
    return False


def read_places(path):
    """Lower left corner in um of every component of a DEF."""
    places = {}
    units = None
    inside = False
    entry = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = entry.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if units is None or not places:
        fail(f"no units or no placed components in {path}")
    return {name: (x / units, y / units) for name, (x, y) in places.items()}


def read_registers(path):
    """Registers stored inverted, one a line."""
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                names.add(line)
    return names


class Recipe:
    """Cell and move lines of the register recipe."""

    def __init__(self, path):
        self.cells = []
        self.moves = []
        self.avoid = {}
        self.guard_places = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                if not words:
                    continue
                where = f"{path}:{number}"
                if words[0] == "cell" and len(words) >= 6:
                    self.cells.append(self.cell(words, where))
                elif words[0] == "avoid" and len(words) >= 3:
                    self.avoid[words[1]] = " ".join(words[2:])
                elif words[0] == "guard" and len(words) >= 4:
                    if words[1] in self.guard_places:
                        fail(f"{where}: guard cell {words[1]} placed twice")
                    self.guard_places[words[1]] = (words[2], " ".join(words[3:]), where)
                elif words[0] == "move" and len(words) == 5:
                    _kind, cell, pin, old, new = words
                    self.moves.append({"cell": cell, "pin": pin, "old": old, "new": new, "where": where})
                else:
                    fail(f"{where}: unread line: {line.strip()}")
        if not self.cells:
            fail(f"no cells in {path}")

    @staticmethod
    def cell(words, where):
        _kind, name, kinds, groups, near, within = words[:6]
        try:
            within = float(within)
        except ValueError:
            fail(f"{where}: distance {within} is not a number")
        cell = {"name": name, "kinds": kinds.split("|"), "groups": groups.split(","), "near": near,
                "within": within, "clock": None, "pins": {}, "where": where}
        for word in words[6:]:
            key, _, net = word.partition("=")
            if not net:
                fail(f"{where}: {word} is not PIN=NET")
            if key == "clock":
                cell["clock"] = net
            elif key in cell["pins"]:
                fail(f"{where}: pin {key} given twice")
            else:
                cell["pins"][key] = net
        cell["flop"] = all(FLOP.match(kind) for kind in cell["kinds"])
        if any(FLOP.match(kind) for kind in cell["kinds"]) and not cell["flop"]:
            fail(f"{where}: flops and gates mixed in {kinds}")
        return cell


class Design:
    """The derivative's netlist with places, spares and tie nets."""

    def __init__(self, args, directions):
        print(f"spare_patch: reading {args.netlist}")
        with contextlib.redirect_stdout(io.StringIO()):
            self.netlist = Netlist(args.netlist, directions)
        netlist = self.netlist
        # Scan outputs reach their ports through assign statements: the
        # assigned nets count as ports, so that a buffer to one is a scan load.
        for port, net in netlist.aliases.items():
            if port in netlist.ports:
                netlist.ports.setdefault(net, netlist.ports[port])
        self.directions = directions
        self.pins = {}
        for name, (_master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                self.pins.setdefault(net, []).append((name, pin))
        self.tie_value = {}
        for name, (master, pins) in netlist.cells.items():
            match = TIE.match(master)
            if match:
                for net in pins.values():
                    self.tie_value[net] = 0 if match.group(1) == "LO" else 1
        registers = sum(1 for master, _pins in netlist.cells.values() if FLOP.match(master))
        print(f"spare_patch: {len(netlist.cells)} cells, {registers} registers, {len(self.tie_value)} tie nets")

        print(f"spare_patch: reading {args.def_file}")
        self.places = read_places(args.def_file)
        missing = [name for name in netlist.cells if name not in self.places]
        if missing:
            fail(f"{len(missing)} cells of the netlist have no place in the DEF, first {missing[0]}")

        self.spares = {spare["name"]: spare for spare in read_spares(args.spares)}
        for name, spare in self.spares.items():
            if name not in netlist.cells:
                fail(f"spare {name} of {args.spares} is not in the netlist")
            if netlist.cells[name][0] != spare["master"]:
                fail(f"spare {name} is {netlist.cells[name][0]} in the netlist, {spare['master']} in the list")
            if distance(self.places[name], (spare["x"], spare["y"])) > 0.002:
                fail(f"spare {name} stands at {self.places[name]} in the DEF, not where the list puts it")
        self.not_free = {name: self.why_not_free(name) for name in self.spares}
        self.not_free = {name: why for name, why in self.not_free.items() if why}
        self.free = {name for name in self.spares if name not in self.not_free}
        print(f"spare_patch: {len(self.spares)} spares listed, {len(self.free)} free")
        for name, why in sorted(self.not_free.items()):
            print(f"spare_patch: listed spare {name} is not free: {why}")

    def place(self, name):
        return self.places[name]

    def is_output(self, master, pin):
        return self.directions[master].get(pin, "INPUT") == "OUTPUT"

    def signal_pins(self, master):
        return [pin for pin, direction in self.directions[master].items() if direction in ("INPUT", "OUTPUT")]

    def why_not_free(self, name):
        """Empty for a free spare, else the reason."""
        master, pins = self.netlist.cells[name]
        flop = bool(FLOP.match(master))
        for pin in self.signal_pins(master):
            direction = self.directions[master][pin]
            net = pins.get(pin)
            if direction == "OUTPUT":
                if flop:
                    if net is None or not self.netlist.loads.get(net):
                        return f"{pin} drives no scan input"
                    other = self.beyond_scan(net)
                    if other:
                        return f"{pin} drives {other[0]}/{other[1]}, not a scan input"
                elif net is not None and len(self.pins.get(net, [])) > 1:
                    return f"output {pin} drives {net}"
            elif pin not in SCAN_PINS or not flop:
                if net not in self.tie_value:
                    return f"input {pin} is on {net}, not a tie net"
            elif net is None:
                return f"{pin} is open"
        return ""

    def beyond_scan(self, net):
        """A load that a scan link reaches, through buffers and inverters, other than a scan input or port."""
        for name, pin in self.netlist.loads.get(net, []):
            if pin == "SI":
                continue
            master = self.netlist.cells[name][0]
            if not master.startswith(("BUF", "HB", "INV")):
                return (name, pin)
            for out in self.netlist.outputs(name).values():
                if out in self.netlist.ports:
                    continue
                if not self.netlist.loads.get(out):
                    return (name, pin)
                further = self.beyond_scan(out)
                if further:
                    return further
        return None

    def net_exists(self, net):
        return net in self.pins or net in self.netlist.ports

    def polarity_tree(self, root):
        """Nets of a buffer tree with the root's polarity, root first."""
        same, seen, frontier = [], {root}, [(root, 0)]
        while frontier:
            net, inversions = frontier.pop(0)
            if inversions % 2 == 0:
                same.append(net)
            for name, pin in self.netlist.loads.get(net, []):
                master = self.netlist.cells[name][0]
                if pin != "A" or not master.startswith(("BUF", "HB", "INV")):
                    continue
                for out in self.netlist.outputs(name).values():
                    if out not in seen:
                        seen.add(out)
                        frontier.append((out, inversions + (1 if master.startswith("INV") else 0)))
        return same


class Patch:
    """Spares in use, the pins they take and the loads that move."""

    def __init__(self, design):
        self.design = design
        self.used = {}  # spare -> (role, origin type)
        self.connect = {}  # spare -> {pin: net}
        self.moves = []  # (cell, pin, old, new)
        self.new_nets = []

    def new_net(self, name):
        if self.design.net_exists(name):
            fail(f"new net {name} is already in the netlist")
        if name in self.new_nets:
            fail(f"new net {name} is named twice")
        self.new_nets.append(name)
        return name

    def take(self, spare, role, origin):
        if spare in self.used:
            fail(f"spare {spare} taken twice, for {self.used[spare][0]} and {role}")
        self.used[spare] = (role, origin)
        self.connect[spare] = {}

    def free_spares(self, kinds, groups, clock=None):
        design = self.design
        pool = []
        for name in sorted(design.free - set(self.used)):
            spare = design.spares[name]
            if spare["group"] not in groups or not matches(spare["master"], kinds):
                continue
            if clock and clock not in spare["leaf"]:
                continue
            pool.append(spare)
        return pool

    def nets_after(self):
        """Pins of every net once the patch is in."""
        design = self.design
        pins = {net: list(members) for net, members in design.pins.items()}
        for spare, connections in self.connect.items():
            _master, current = design.netlist.cells[spare]
            for pin, net in connections.items():
                old = current.get(pin)
                if old is not None and old != net:
                    pins[old].remove((spare, pin))
                if old != net:
                    pins.setdefault(net, []).append((spare, pin))
        for cell, pin, old, new in self.moves:
            pins[old].remove((cell, pin))
            pins.setdefault(new, []).append((cell, pin))
        return pins


# Register recipe: flops first, since the guard reads the tile guard's
# output; gates once the guard holds its spares.
def place_recipe_cell(patch, cell, recipe_spares):
    design = patch.design
    near = cell["near"]
    if near in recipe_spares:
        anchor = design.place(recipe_spares[near])
    elif near in design.netlist.cells:
        anchor = design.place(near)
    else:
        fail(f"{cell['where']}: {near} is neither a cell of the netlist nor an earlier cell of the recipe")
    pool = patch.free_spares(cell["kinds"], cell["groups"], cell["clock"])
    within = [spare for spare in pool if distance((spare["x"], spare["y"]), anchor) <= cell["within"]]
    if not within:
        nearest = min((distance((spare["x"], spare["y"]), anchor) for spare in pool), default=None)
        beyond = f", the nearest of {len(pool)} free ones at {nearest:.1f} um" if pool else ", and none free at all"
        fail(f"{cell['where']}: {cell['name']} finds no free {'|'.join(cell['kinds'])} spare in "
             f"{','.join(cell['groups'])} within {cell['within']:g} um of {near}{beyond}")
    spare = min(within, key=lambda item: (distance((item["x"], item["y"]), anchor), item["name"]))
    patch.take(spare["name"], cell["name"], "|".join(cell["kinds"]))
    recipe_spares[cell["name"]] = spare["name"]
    print(f"spare_patch: {cell['name']} on {spare['name']} {spare['master']}, "
          f"{distance((spare['x'], spare['y']), anchor):.1f} um from {near}")


def recipe_nets(patch, recipe, recipe_spares):
    """Connect the recipe's pins; new nets of flop outputs take the scan link's name."""
    design = patch.design
    netlist = design.netlist
    names, trees = {}, []

    # A move of a driver to a new net makes that net, and the net that it
    # leaves may then be driven by a recipe cell (written ^NET).
    orphaned = set()
    for move in recipe.moves:
        cell, pin, old, new = move["cell"], move["pin"], move["old"], move["new"]
        if cell in netlist.cells and design.is_output(netlist.cells[cell][0], pin):
            if not new.startswith("+"):
                fail(f"{move['where']}: a driver can move only to a new net")
            names[new[1:]] = patch.new_net(f"eco_{new[1:]}")
            orphaned.add(old)
    for cell in recipe.cells:
        spare = recipe_spares[cell["name"]]
        master, current = netlist.cells[spare]
        pins = design.signal_pins(master)
        for pin in cell["pins"]:
            if pin not in pins:
                fail(f"{cell['where']}: {master} has no pin {pin}")
        for pin, net in cell["pins"].items():
            output = design.is_output(master, pin)
            if cell["flop"] and pin in SCAN_PINS:
                fail(f"{cell['where']}: {pin} of a spare flop stays as it is")
            if net.startswith("+"):
                if output and cell["flop"]:
                    if net[1:] in names:
                        fail(f"{cell['where']}: new net {net} has two drivers")
                    names[net[1:]] = current[pin]
            elif output and not (net.startswith("^") and net[1:] in orphaned):
                fail(f"{cell['where']}: {pin} would drive {net}, which has a driver")
        for pin, net in cell["pins"].items():
            if net.startswith("+") and design.is_output(master, pin) and not cell["flop"]:
                if net[1:] in names:
                    fail(f"{cell['where']}: new net {net} has two drivers")
                names[net[1:]] = patch.new_net(f"eco_{net[1:]}")
    for cell in recipe.cells:
        spare = recipe_spares[cell["name"]]
        master, current = netlist.cells[spare]
        for pin, net in cell["pins"].items():
            if design.is_output(master, pin):
                if net.startswith("^"):
                    patch.connect[spare][pin] = net[1:]
                elif not cell["flop"]:
                    patch.connect[spare][pin] = names[net[1:]]
                continue
            if net.startswith("+"):
                if net[1:] not in names:
                    fail(f"{cell['where']}: new net {net} has no driver in the recipe")
                target = names[net[1:]]
            elif net.startswith("tree:"):
                root = net[5:]
                if not design.net_exists(root):
                    fail(f"{cell['where']}: no net {root} in the netlist")
                candidates = design.polarity_tree(root)
                here = design.place(spare)

                def reach(candidate):
                    points = [design.place(name) for name, _pin in design.pins.get(candidate, [])]
                    return min(distance(here, point) for point in points)
                target = min(candidates, key=lambda candidate: (reach(candidate), candidates.index(candidate)))
                trees.append((cell["name"], pin, root, target, reach(target), candidates))
            else:
                if not design.net_exists(net):
                    fail(f"{cell['where']}: no net {net} in the netlist")
                target = net
            patch.connect[spare][pin] = target
        # inputs left out keep their tie, which must be low
        for pin in design.signal_pins(master):
            if design.is_output(master, pin) or pin in cell["pins"] or (cell["flop"] and pin in SCAN_PINS):
                continue
            if design.tie_value.get(current.get(pin)) != 0:
                fail(f"{cell['where']}: {pin} of {spare} is left on {current.get(pin)}, not a tie-low net")
        outputs = [pin for pin in design.signal_pins(master) if design.is_output(master, pin)]
        if not any(pin in cell["pins"] for pin in outputs):
            fail(f"{cell['where']}: {cell['name']} drives nothing")
    for move in recipe.moves:
        cell, pin, old, new = move["cell"], move["pin"], move["old"], move["new"]
        if cell not in netlist.cells:
            fail(f"{move['where']}: no cell {cell} in the netlist")
        if netlist.cells[cell][1].get(pin) != old:
            fail(f"{move['where']}: {cell}/{pin} is on {netlist.cells[cell][1].get(pin)}, not {old}")
        if new.startswith("+"):
            if new[1:] not in names:
                fail(f"{move['where']}: new net {new} has no driver in the recipe")
            new = names[new[1:]]
        elif not design.net_exists(new):
            fail(f"{move['where']}: no net {new} in the netlist")
        patch.moves.append((cell, pin, old, new))
    return trees


def guard_ports(args, design, patch, guard, recipe_spares, inverted, recipe_cells=None):
    """Net of each guard port, and the fixed places on it."""
    netlist = design.netlist
    port_nets, fixed, redirect = {}, {}, {}
    with open(args.map) as handle:
        lines = [(number, line.split("#")[0].split()) for number, line in enumerate(handle, 1)]
    for number, words in lines:
        if not words:
            continue
        if len(words) != 3 or words[0] not in ("in", "out"):
            fail(f"{args.map}:{number}: unread line")
        kind, port, register = words
        if port not in guard.ports:
            fail(f"{args.map}:{number}: the guard has no port {port}")
        if register.startswith("+"):
            # a net that a recipe cell drives, such as a buffer on a wide input
            if kind != "in":
                fail(f"{args.map}:{number}: only an input can read a recipe net")
            drivers = [cell["name"] for cell in recipe_cells if any(
                net == register and design.is_output(design.netlist.cells[recipe_spares[cell["name"]]][0], pin)
                for pin, net in cell["pins"].items())] if recipe_cells else []
            if len(drivers) != 1 or drivers[0] not in recipe_spares:
                fail(f"{args.map}:{number}: {register} is driven by no placed recipe cell")
            port_nets[port] = f"eco_{register[1:]}"
            fixed[port] = [design.place(recipe_spares[drivers[0]])]
            continue
        if register in recipe_spares:
            spare = recipe_spares[register]
            qn = netlist.cells[spare][1]["QN"]
            source = spare
        else:
            name = netlist.by_register.get(register)
            if name is None:
                fail(f"{args.map}:{number}: no register {register} in the netlist or the recipe")
            if name in inverted or register in inverted:
                fail(f"{args.map}:{number}: {register} is stored inverted, so its QN is not the complement")
            qn = netlist.cells[name][1]["QN"]
            source = name
        if kind == "in":
            port_nets[port] = qn
            fixed[port] = [design.place(source)]
        else:
            loads = functional_loads(qn, netlist)
            if not loads:
                fail(f"{args.map}:{number}: {register} has no functional loads to move")
            fixed[port] = [design.place(cell) for cell, _pin in loads]
            holders = sorted({netlist.cells[cell][1][pin] for cell, pin in loads})
            new = patch.new_net("eco_" + re.sub(r"\W+", "_", port).strip("_"))
            if len(holders) == 1:
                # The guard drives the net that holds the loads, so that its
                # wiring to them stays; the net's driver and scan loads move
                # to a new net, near the register.
                held = holders[0]
                port_nets[port] = held
                redirect[held] = new
                keep = set(loads)
                driver = netlist.drivers[held]
                patch.moves.append((driver[0], driver[1], held, new))
                for cell, pin in netlist.loads.get(held, []):
                    if (cell, pin) not in keep:
                        patch.moves.append((cell, pin, held, new))
            else:
                port_nets[port] = new
                for cell, pin in loads:
                    patch.moves.append((cell, pin, netlist.cells[cell][1][pin], new))
    # inputs that read a net which the guard now drives read its new net
    for port, net in list(port_nets.items()):
        if guard.ports[port] == "input" and net in redirect:
            port_nets[port] = redirect[net]
    missing = sorted(set(guard.ports) - set(port_nets))
    if missing:
        fail(f"{args.map} leaves {len(missing)} guard ports open, first {missing[0]}")
    for port, kind in guard.ports.items():
        if kind == "output" and port not in guard.drivers:
            fail(f"guard output {port} has no driver")
    return port_nets, fixed


def map_guard(args, design, patch, recipe_spares, steps, inverted, recipe_cells=None, placed=None):
    """Each guard cell on a free spare of its family in the guard cluster, or
    on the spare that a guard line of the recipe names."""
    print(f"spare_patch: reading {args.guard}")
    with contextlib.redirect_stdout(io.StringIO()):
        guard = Netlist(args.guard, design.directions)
    cells = sorted(guard.cells)
    print(f"spare_patch: guard of {len(cells)} cells, {len(guard.ports)} ports")
    port_nets, fixed_by_port = guard_ports(args, design, patch, guard, recipe_spares, inverted, recipe_cells)

    # net of each guard pin in the derivative
    local = {}
    for name in cells:
        for net in guard.cells[name][1].values():
            net = guard.aliases.get(net, net)
            if net not in port_nets and net not in local:
                local[net] = patch.new_net("eco_label_guard_" + re.sub(r"\W+", "_", net).strip("_"))
    net_of = {}
    for net in set(local) | set(port_nets):
        net_of[net] = port_nets.get(net, local.get(net))

    # fixed places and guard neighbours of each cell
    members = {}
    for name in cells:
        for net in guard.cells[name][1].values():
            members.setdefault(guard.aliases.get(net, net), []).append(name)
    fixed, neighbours = {}, {}
    for name in cells:
        fixed[name], neighbours[name] = [], []
        for net in guard.cells[name][1].values():
            net = guard.aliases.get(net, net)
            fixed[name] += fixed_by_port.get(net, [])
            neighbours[name] += [other for other in members[net] if other != name]

    # spare types: a drive step up at the same threshold voltage, else the same
    wanted = {}
    for name in cells:
        master = guard.cells[name][0]
        stronger = spare_type(master, steps)
        wanted[name] = [stronger] if stronger == master else [stronger, master]

    # A guard line puts a cell on a named spare of its function, of any drive
    # or threshold voltage and in any group.
    placed = placed or {}
    chosen = {}
    for name, (spare, reason, where) in sorted(placed.items()):
        if name not in guard.cells:
            fail(f"{where}: the guard has no cell {name}")
        if spare not in design.free or spare in patch.used:
            fail(f"{where}: {spare} is no free spare")
        function = MASTER.match(guard.cells[name][0])
        spare_function = MASTER.match(design.spares[spare]["master"])
        if not function or not spare_function or function.group(1) != spare_function.group(1):
            fail(f"{where}: spare {spare} ({design.spares[spare]['master']}) is not of the function of "
                 f"guard cell {name} ({guard.cells[name][0]})")
        chosen[name] = design.spares[spare]
        print(f"spare_patch: guard cell {name} on {spare} {design.spares[spare]['master']}: {reason}")

    targets = {name: centroid(fixed[name]) if fixed[name] else None for name in cells}
    for _round in range(40):
        for name in cells:
            points = fixed[name] + [targets[other] for other in neighbours[name] if targets[other]]
            if points:
                targets[name] = centroid(points)
    lost = [name for name in cells if targets[name] is None]
    if lost:
        fail(f"guard cell {lost[0]} and {len(lost) - 1} more reach no port")

    def assign(targets):
        taken, result = {spare["name"] for spare in chosen.values()}, dict(chosen)
        pools = {name: [spare for kind in wanted[name]
                        for spare in patch.free_spares([kind], ["guard"]) if spare["master"] == kind]
                 for name in cells if name not in chosen}
        for name in sorted(pools, key=lambda item: (len(pools[item]), item)):
            choice = None
            for kind in wanted[name]:
                free = [spare for spare in pools[name] if spare["master"] == kind and spare["name"] not in taken]
                if free:
                    choice = min(free, key=lambda spare: (distance((spare["x"], spare["y"]), targets[name]),
                                                          spare["name"]))
                    break
            if choice is None:
                fail(f"no free spare {' or '.join(wanted[name])} in the guard cluster for guard cell {name}")
            taken.add(choice["name"])
            result[name] = choice
        return result

    def wire(result):
        total = 0.0
        for net, names in members.items():
            points = [(result[name]["x"], result[name]["y"]) for name in names] + fixed_by_port.get(net, [])
            total += half_perimeter(points)
        return total

    # Refine in a few rounds from the spares' own places and keep the
    # shortest wire.
    best = assign(targets)
    best_wire = wire(best)
    print(f"spare_patch: guard round 0, {best_wire:.1f} um of wire")
    current = best
    for round_number in range(1, 4):
        targets = {name: centroid(fixed[name] + [(current[other]["x"], current[other]["y"])
                                                 for other in neighbours[name]]) for name in cells}
        current = assign(targets)
        length = wire(current)
        print(f"spare_patch: guard round {round_number}, {length:.1f} um of wire")
        if length < best_wire:
            best, best_wire = current, length

    roles = {}
    for name in cells:
        spare = best[name]["name"]
        master, pins = guard.cells[name]
        patch.take(spare, f"guard {name}", master)
        roles[spare] = name
        spare_pins = set(design.signal_pins(best[name]["master"]))
        if set(pins) != spare_pins:
            fail(f"guard cell {name} ({master}) has pins {sorted(pins)}, its spare {sorted(spare_pins)}")
        for pin, net in pins.items():
            patch.connect[spare][pin] = net_of[guard.aliases.get(net, net)]
    return roles, best_wire


def write_patch(path, patch, sources):
    lines = [f"# Label guard spare patch of the compact derivative, written by scripts/spare_patch.py from {sources}",
             "# net NET: a new net",
             "# connect CELL PIN NET FROM: a spare's pin leaves its tie net, or its open state ({}), for NET",
             "# move CELL PIN NET FROM: a functional load moves from FROM to a new driver's NET",
             "# Names are the netlist's, without Verilog escapes."]
    for net in patch.new_nets:
        lines.append(f"net {{{net}}}")
    design = patch.design
    for spare in sorted(patch.connect):
        current = design.netlist.cells[spare][1]
        for pin, net in sorted(patch.connect[spare].items()):
            lines.append(f"connect {{{spare}}} {{{pin}}} {{{net}}} {{{current.get(pin, '')}}}")
    for cell, pin, old, new in patch.moves:
        lines.append(f"move {{{cell}}} {{{pin}}} {{{new}}} {{{old}}}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check(patch):
    """Free spares only, pins that exist and one driver a net."""
    design = patch.design
    errors = []
    for spare in patch.used:
        if spare not in design.free:
            errors.append(f"spare {spare} is not free: {design.not_free.get(spare, 'not listed')}")
        master = design.netlist.cells[spare][0]
        for pin in patch.connect[spare]:
            if pin not in design.signal_pins(master):
                errors.append(f"{spare} ({master}) has no pin {pin}")
    for cell, pin, old, _new in patch.moves:
        if (cell, pin) not in design.pins.get(old, []):
            errors.append(f"{cell}/{pin} is not on {old}")
    after = patch.nets_after()
    for net in patch.new_nets:
        drivers = [(cell, pin) for cell, pin in after.get(net, [])
                   if design.is_output(design.netlist.cells[cell][0], pin)]
        loads = len(after.get(net, [])) - len(drivers)
        if len(drivers) != 1 or loads < 1:
            errors.append(f"new net {net} has {len(drivers)} drivers and {loads} loads")
    for error in errors:
        print(f"spare_patch: FAIL {error}")
    if errors:
        sys.exit(1)
    return after


def write_report(args, patch, after, recipe, recipe_spares, guard_roles, trees, guard_wire, block):
    design = patch.design
    netlist = design.netlist
    block_place = design.place(block)

    def where(cell):
        return design.place(cell)

    lines = ["# Label guard on the compact derivative's spares, written by scripts/spare_patch.py",
             f"# netlist {args.netlist}", f"# DEF {args.def_file}", f"# spare list {args.spares}",
             f"# guard netlist {args.guard} with port map {args.map}", f"# register recipe {args.recipe}",
             "# Places are lower left corners in um, distances Manhattan between them.",
             f"# The register block is {block} at ({block_place[0]:.3f}, {block_place[1]:.3f}).", ""]

    # new cells
    lines += ["# New cells: for each input the distance to its net's driver, for the output the farthest load",
              "# cell\ttype\tspare\tspare type\tx\ty\tfarthest driver um\tfarthest load um"]
    rows = []
    for spare, (role, origin) in patch.used.items():
        master = netlist.cells[spare][0]
        here = where(spare)
        driver_far, load_far = 0.0, 0.0
        nets = dict(netlist.cells[spare][1])
        nets.update(patch.connect[spare])
        for pin, net in nets.items():
            if net in design.tie_value or (FLOP.match(master) and pin in SCAN_PINS):
                continue
            others = [member for member in after.get(net, []) if member != (spare, pin)]
            if design.is_output(master, pin):
                load_far = max([distance(here, where(cell)) for cell, _pin in others] + [load_far])
            else:
                drivers = [cell for cell, other_pin in others
                           if design.is_output(netlist.cells[cell][0], other_pin)]
                driver_far = max([distance(here, where(cell)) for cell in drivers] + [driver_far])
        rows.append((role, origin, spare, master, here, driver_far, load_far))
    for role, origin, spare, master, here, driver_far, load_far in sorted(rows, key=lambda row: (row[0].startswith("guard "), row[0])):
        lines.append(f"{role}\t{origin}\t{spare}\t{master}\t{here[0]:.3f}\t{here[1]:.3f}\t{driver_far:.1f}\t{load_far:.1f}")
    lines.append(f"# guard cells: {len(guard_roles)}, {guard_wire:.1f} um of wire on their nets (half perimeters)")
    lines.append("")

    # buffer tree points
    if trees:
        lines += ["# Buffer tree points: the net of the root's polarity nearest the spare",
                  "# cell\tpin\troot\tchosen\tdistance um\tsame-polarity nets"]
        for name, pin, root, chosen, reach, candidates in trees:
            lines.append(f"{name}\t{pin}\t{root}\t{chosen}\t{reach:.1f}\t{' '.join(candidates)}")
        lines.append("")

    # flops on scan links
    lines += ["# Spare flops keep their scan link: the new net of QN is the link's net"]
    for cell in recipe.cells:
        if cell["flop"]:
            spare = recipe_spares[cell["name"]]
            info = design.spares[spare]
            lines.append(f"{cell['name']}\t{spare}\tQN {netlist.cells[spare][1]['QN']}\t"
                         f"clock {info['leaf']}\tchain {info['chain']}")
    lines.append("")

    # spares by type
    def near_island(name):
        spare = design.spares[name]
        return spare["group"] == "island" and distance((spare["x"], spare["y"]), block_place) <= args.block_radius

    def area(name):
        group = design.spares[name]["group"]
        if group == "island":
            return "near" if near_island(name) else "island"
        return group

    used, free = {}, {}
    for name in patch.used:
        key = (design.spares[name]["master"], area(name))
        used[key] = used.get(key, 0) + 1
    for name in design.free:
        key = (design.spares[name]["master"], area(name))
        free[key] = free.get(key, 0) + 1
    types = sorted({master for master, _area in used} | {master for master, area_name in free
                                                          if area_name in ("guard", "near", "registers")})
    lines += [f"# Spares by type, used of free before the patch: guard cluster, islands within "
              f"{args.block_radius:g} um of the register block, registers group, other islands",
              "# type\tused\tguard\tnear islands\tregisters\tother islands"]
    for master in types:
        cells = [f"{used.get((master, area_name), 0)}/{free.get((master, area_name), 0)}"
                 for area_name in ("guard", "near", "registers", "island")]
        total = sum(used.get((master, area_name), 0) for area_name in ("guard", "near", "registers", "island"))
        lines.append(f"{master}\t{total}\t" + "\t".join(cells))
    lines.append(f"# {len(patch.used)} spares used of {len(design.free)} free ({len(design.spares)} listed)")
    lines.append("")

    # touched nets
    before = design.pins
    touched = set()
    for spare, connections in patch.connect.items():
        for pin, net in connections.items():
            touched.add(net)
            old = netlist.cells[spare][1].get(pin)
            if old:
                touched.add(old)
    for _cell, _pin, old, new in patch.moves:
        touched.update((old, new))
    gain, lose = [], []
    for net in sorted(touched - set(patch.new_nets)):
        old_pins, new_pins = set(before.get(net, [])), set(after.get(net, []))
        gained, lost = len(new_pins - old_pins), len(old_pins - new_pins)
        row = f"{net}\t{len(old_pins)}\t{len(new_pins)}\t{gained}\t{lost}"
        (gain if gained else lose).append(row)
    lines += ["# Nets that gain pins (some lose others too)", "# net\tpins before\tpins after\tgained\tlost"] + gain
    lines += ["", "# Nets that only lose pins", "# net\tpins before\tpins after\tgained\tlost"] + lose
    lines += ["", "# New nets", "# net\tpins"]
    lines += [f"{net}\t{len(after.get(net, []))}" for net in patch.new_nets]
    moved = len(patch.moves)
    summary = (f"{len(patch.used)} spares used, {len(gain)} nets gain pins, {len(lose)} only lose pins, "
               f"{len(patch.new_nets)} new nets, {moved} pins moved")
    lines += ["", f"# {summary}"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the derivative's routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="its DEF")
    parser.add_argument("--spares", required=True, help="its spare list")
    parser.add_argument("--inverted", help="its list of registers stored inverted")
    parser.add_argument("--guard", required=True, help="the guard's synthesized netlist")
    parser.add_argument("--map", required=True, help="the guard's port map")
    parser.add_argument("--recipe", required=True, help="the register recipe")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells")
    parser.add_argument("--block", default="u_registers.point_records$_SDFFE_PP1P_",
                        help="a cell of the register block, for the report's count of near islands")
    parser.add_argument("--block-radius", type=float, default=25.0)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    steps = drive_steps(Library(args.lef))
    design = Design(args, directions)
    if args.block not in design.netlist.cells:
        fail(f"no cell {args.block} in the netlist")
    inverted = read_registers(args.inverted) if args.inverted else set()
    recipe = Recipe(args.recipe)
    for cell in recipe.cells:
        if cell["flop"] and cell["name"] in design.netlist.by_register:
            fail(f"{cell['where']}: register {cell['name']} is already in the netlist")
    for spare, reason in recipe.avoid.items():
        if spare not in design.free:
            fail(f"{args.recipe}: avoid names {spare}, which is no free spare")
        design.free.discard(spare)
        print(f"spare_patch: {spare} left free: {reason}")
    patch = Patch(design)

    recipe_spares = {}
    # flops and the cells whose nets the guard's map reads go first, so that
    # the guard's cells are placed towards them
    map_nets = set()
    with open(args.map) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if len(words) == 3 and words[2].startswith("+"):
                map_nets.add(words[2])
    early = [cell for cell in recipe.cells if cell["flop"] or set(cell["pins"].values()) & map_nets]
    for cell in recipe.cells:
        if cell in early:
            place_recipe_cell(patch, cell, recipe_spares)
    guard_roles, guard_wire = map_guard(args, design, patch, recipe_spares, steps, inverted, early,
                                        recipe.guard_places)
    for cell in recipe.cells:
        if cell not in early:
            place_recipe_cell(patch, cell, recipe_spares)
    trees = recipe_nets(patch, recipe, recipe_spares)
    for name, pin, root, chosen, reach, _candidates in trees:
        print(f"spare_patch: {name}/{pin} takes {chosen} of {root}'s tree, {reach:.1f} um away")

    after = check(patch)
    os.makedirs(os.path.dirname(os.path.abspath(args.patch)), exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    write_patch(args.patch, patch, f"{args.netlist}, {args.guard} and {args.recipe}")
    summary = write_report(args, patch, after, recipe, recipe_spares, guard_roles, trees, guard_wire, args.block)
    print(f"spare_patch: {summary}")
    print(f"spare_patch: patch in {args.patch}, report in {args.report}")
    print("spare_patch: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
