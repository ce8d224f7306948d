#!/usr/bin/env python3
"""Label guard spares from revision B"""
import argparse
import fnmatch
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Library  # noqa: E402

BARRED = ["*x1p*_ASAP7*", "*xp*_ASAP7*", "DFFHQx4*", "DFFLQx4*", "DFFASRHQN*", "DHLx*", "DLLx*", "ICG*"]
MASTER = re.compile(r"^([A-Z0-9]+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(", re.M)


def final_cells(path):
    """Instance name -> master of a netlist that the layout wrote."""
    cells = {}
    with open(path) as handle:
        text = handle.read()
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        sys.exit(f"spare_assignment: no cells read from {path}")
    return cells


def added_cells(start, revised):
    before = final_cells(start)
    after = final_cells(revised)
    added = {name: master for name, master in after.items() if name not in before}
    if not added:
        sys.exit(f"spare_assignment: {revised} adds no cells to {start}")
    return added


def drive_steps(library):
    """Function and threshold voltage -> usable masters by rising drive."""
    steps = {}
    for master in library.size:
        match = MASTER.match(master)
        if not match or any(fnmatch.fnmatch(master, pattern) for pattern in BARRED):
            continue
        function, drive, suffix, vt = match.groups()
        steps.setdefault((function, vt), []).append((int(drive), suffix, master))
    return {key: [master for _drive, _suffix, master in sorted(value)] for key, value in steps.items()}


def spare_type(master, steps):
    """One drive step above, or the type itself where it is the strongest."""
    match = MASTER.match(master)
    if not match:
        sys.exit(f"spare_assignment: can't read drive and threshold of {master}")
    function, drive, _suffix, vt = match.groups()
    ladder = steps.get((function, vt))
    if not ladder or master not in ladder:
        sys.exit(f"spare_assignment: {master} is not a usable cell of the kit")
    for candidate in ladder[ladder.index(master) + 1:]:
        if int(MASTER.match(candidate).group(2)) > int(drive):
            return candidate
    return master


def plan(args):
    library = Library.asap7()
    steps = drive_steps(library)
    added = added_cells(args.start, args.revised)
    counts = {}
    for name, master in added.items():
        counts.setdefault(spare_type(master, steps), []).append(name)
    print(f"spare_assignment: revision B adds {len(added)} cells of {len(set(added.values()))} types")
    gates = []
    flops = []
    for master in sorted(counts):
        text = f"{master}*{2 * len(counts[master])}"
        (flops if master.startswith("SDF") else gates).append(text)
        for name in counts[master]:
            print(f"#   {name:40s} {added[name]:28s} -> {master}")
    print("# group copies clock cells")
    print("guard 1 core_clk")
    for start in range(0, len(gates), 4):
        print("    " + " ".join(gates[start:start + 4]))
    print(f"flops: {' '.join(flops)} (split by clock by hand)")


# DEF reading: components and the nets of the cells that matter

def read_def(path, wanted_nets=None):
    """Units, component places (um) and masters, and net pin lists."""
    units = None
    places, masters, nets = {}, {}, {}
    section = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"spare_assignment: no units in {path}")
    units = float(match.group(1))
    for block in re.finditer(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M):
        for entry in block.group(1).split(";"):
            fields = entry.split()
            if len(fields) < 3 or fields[0] != "-":
                continue
            name = fields[1].replace("\\", "")
            masters[name] = fields[2]
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if place:
                places[name] = (int(place.group(1)) / units, int(place.group(2)) / units)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare_assignment: no NETS in {path}")
    for entry in section.group(1).split(";"):
        head = entry.split("+")[0]
        fields = head.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        name = fields[1].replace("\\", "")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[name] = pins
    if not places:
        sys.exit(f"spare_assignment: no placed components in {path}")
    return places, masters, nets


def read_pin_places(path):
    """Places (um) of the ports in a DEF's PINS section."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare_assignment: no PINS in {path}")
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if place:
            places[fields[1].replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return places


def read_spares(path):
    spares = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"spare_assignment: unread line in {path}: {line.strip()}")
            name, master, x, y, group, leaf, chain = fields
            spares.append({"name": name, "master": master, "x": float(x), "y": float(y), "group": group,
                           "leaf": leaf, "chain": chain})
    if not spares:
        sys.exit(f"spare_assignment: no spares in {path}")
    return spares



# Wire capacitance per um at the slow corner, and the input capacitance taken
# for a reader outside the guard, whose cell the estimate does not model.
WIRE_FF_PER_UM = 0.175
READER_FF = 0.6


def directions(library, masters, nets):
    """Driver and loads of each net, ports as (PIN, name)."""
    drivers, loads = {}, {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = masters.get(inst)
            if master is None:
                continue
            if library.direction.get((master, pin)) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    return drivers, loads


def length(points):
    """Half perimeter of the pins' box, the estimate of a net's wire."""
    if len(points) < 2:
        return 0.0
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def functional_loads(loads, net):
    return [(inst, pin) for inst, pin in loads.get(net, []) if pin not in ("SI", "SE")]


def assign(args):
    library = Library.asap7()
    steps = drive_steps(library)
    added = added_cells(args.start, args.revised)
    print(f"spare_assignment: revision B adds {len(added)} cells")

    print(f"spare_assignment: reading {args.revised_def}")
    b_places, b_masters, b_nets = read_def(args.revised_def)
    b_drivers, b_loads = directions(library, b_masters, b_nets)
    print(f"spare_assignment: reading {args.start_def}")
    a_places, a_masters, a_nets = read_def(args.start_def)
    a_drivers, a_loads = directions(library, a_masters, a_nets)
    a_net_of = {}
    for net, pins in a_nets.items():
        for pin in pins:
            a_net_of[pin] = net
    print(f"spare_assignment: reading {args.layout_def}")
    c_places, c_masters, c_nets = read_def(args.layout_def)
    c_drivers, c_loads = directions(library, c_masters, c_nets)
    c_net_of_output = {driver: net for net, driver in c_drivers.items()}
    c_ports = read_pin_places(args.layout_def)
    spares = read_spares(args.spares)
    print(f"spare_assignment: {len(spares)} spares in {args.spares}")

    # The register behind a net of revision A: its driver, through buffers.
    def register_of(net, drivers, masters, net_of):
        for _hop in range(8):
            driver = drivers.get(net)
            if driver is None:
                return None
            inst = driver[0]
            master = masters[inst]
            if master.startswith(("SDF", "DFF")):
                return inst
            if not master.startswith(("BUF", "HB")):
                return None
            net = net_of.get((inst, "A"))
        return None

    # Places in the compact layout. A register stands at its own place. An
    # old reader of revision B stands at the readers of the same register's
    # output in the compact layout.
    def compact_readers(register):
        net = c_net_of_output.get((register, "QN"))
        if net is None:
            return []
        return [c_places[inst] for inst, _pin in functional_loads(c_loads, net) if inst in c_places]

    # Only register names carry over to the compact netlist; gate names
    # that happen to match there are other gates.
    def shared_register(inst):
        return b_masters.get(inst, "").startswith(("SDF", "DFF")) and c_masters.get(inst, "").startswith(("SDF", "DFF"))

    # A cell that touches only ports and other added cells, such as a hold
    # buffer that revision B's repair put at an input, stands at its ports.
    anchors = {}
    for name in added:
        points = []
        ports = []
        for net, pins in b_nets.items():
            if not any(inst == name for inst, _pin in pins):
                continue
            for inst, pin in pins:
                if inst == "PIN":
                    ports.append(c_ports.get(pin))
                    continue
                if inst in added:
                    continue
                if shared_register(inst):
                    points.append(c_places[inst])
                    continue
                register = register_of(a_net_of.get((inst, pin)), a_drivers, a_masters, a_net_of)
                if register is not None:
                    points.extend(compact_readers(register) or [c_places.get(register)] if register in c_places else [])
        anchors[name] = [point for point in points if point is not None] \
            or [point for point in ports if point is not None]

    # Each added cell without a place of its own sits among its neighbours.
    neighbours = {name: set() for name in added}
    for net, pins in b_nets.items():
        members = [inst for inst, _pin in pins if inst in added]
        for first in members:
            neighbours[first].update(member for member in members if member != first)
    targets = {}
    for name in added:
        points = anchors[name]
        targets[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else None
    for _round in range(30):
        for name in added:
            if anchors[name]:
                continue
            known = [targets[other] for other in neighbours[name] if targets[other] is not None]
            if known:
                targets[name] = (sum(p[0] for p in known) / len(known), sum(p[1] for p in known) / len(known))
    lost = [name for name in added if targets[name] is None]
    if lost:
        sys.exit(f"spare_assignment: no place in the compact layout for {', '.join(sorted(lost))}")

    # spare type of each added cell; flops keep to their clock
    def clock_of_flop(name):
        net = None
        for net_name, pins in b_nets.items():
            if (name, "CLK") in pins:
                net = net_name
                break
        return "axil_clk" if net and "axil" in net else "core_clk"

    wanted = {}
    for name, master in added.items():
        spare = spare_type(master, steps)
        if spare.startswith("SDF"):
            wanted[name] = (spare, clock_of_flop(name))
        else:
            wanted[name] = (spare, None)

    def spare_key(spare):
        if spare["master"].startswith("SDF"):
            return (spare["master"], "axil_clk" if "axil" in spare["leaf"] else "core_clk")
        return (spare["master"], None)

    free = {}
    for spare in spares:
        free.setdefault(spare_key(spare), []).append(spare)
    missing = {}
    for key in set(wanted.values()):
        need = sum(1 for value in wanted.values() if value == key)
        have = len(free.get(key, []))
        if have < need:
            missing[key] = (need, have)
    if missing:
        for (master, clock), (need, have) in sorted(missing.items(), key=lambda item: item[0][0]):
            print(f"spare_assignment: FAIL {need} cells need a spare {master}{' on ' + clock if clock else ''}, the layout has {have}")
        sys.exit(1)

    # nearest free spare of the type, the cells with the fewest spares first
    assignment = {}
    order = sorted(added, key=lambda name: (len(free[wanted[name]]), name))
    for name in order:
        x, y = targets[name]
        pool = free[wanted[name]]
        best = min(pool, key=lambda spare: abs(spare["x"] - x) + abs(spare["y"] - y))
        pool.remove(best)
        assignment[name] = best

    return library, added, assignment, targets, (b_places, b_masters, b_nets, b_drivers, b_loads), \
        (a_net_of, a_drivers, a_masters), (c_places, c_masters, c_loads, c_net_of_output), register_of, shared_register


def guard_paths(args):
    library, added, assignment, targets, revised, start, compact, register_of, shared_register = assign(args)
    b_places, b_masters, b_nets, b_drivers, b_loads = revised
    a_net_of, a_drivers, a_masters = start
    c_places, c_masters, c_loads, c_net_of_output = compact

    lines = ["# Label guard spares, written by scripts/spare_assignment.py assign",
             f"# revision B's added cells ({args.revised}) on the spares of {args.spares}",
             "# Wires are half the perimeter of their pins' box at "
             f"{WIRE_FF_PER_UM} fF/um, each reader outside the guard {READER_FF} fF,",
             "# in revision B's placement and on the spares alike.",
             "# cell\trevision B type\tspare\tspare type\tdistance from its target um"]
    distances = []
    for name in sorted(added):
        spare = assignment[name]
        x, y = targets[name]
        distance = abs(spare["x"] - x) + abs(spare["y"] - y)
        distances.append(distance)
        lines.append(f"{name}\t{added[name]}\t{spare['name']}\t{spare['master']}\t{distance:.1f}")
    print(f"spare_assignment: {len(assignment)} cells on spares, {sum(distances) / len(distances):.1f} um "
          f"from their targets on average, at most {max(distances):.1f} um")

    # the guard: added cells reached from the window register's outputs
    window_nets = [net for net, (inst, _pin) in b_drivers.items() if inst.startswith("u_epe.window_")]
    outputs_of = {}
    for net, (inst, _pin) in b_drivers.items():
        outputs_of.setdefault(inst, []).append(net)
    guard, frontier, seen = set(), list(window_nets), set(window_nets)
    while frontier:
        net = frontier.pop()
        for inst, _pin in b_loads.get(net, []):
            if inst not in added or inst in guard or b_masters[inst].startswith("SDF"):
                continue
            guard.add(inst)
            for out_net in outputs_of.get(inst, []):
                if out_net not in seen:
                    seen.add(out_net)
                    frontier.append(out_net)
    if not guard:
        sys.exit("spare_assignment: no guard cells behind the window register in revision B")

    # nets of the guard: inputs, internal nets and outputs to old readers
    guard_nets = {}
    for net, pins in b_nets.items():
        if any(inst in guard for inst, _pin in pins):
            guard_nets[net] = pins
    inputs = sorted(net for net in guard_nets if b_drivers.get(net, ("", ""))[0] not in guard)
    outputs = sorted(net for net in guard_nets if b_drivers.get(net, ("", ""))[0] in guard
                     and any(inst not in added for inst, _pin in b_loads.get(net, [])))
    print(f"spare_assignment: guard of {len(guard)} cells, {len(inputs)} inputs, {len(outputs)} outputs")

    def scenario(kind):
        """Verilog and constraints of the guard as laid out in one layout."""
        def place(inst):
            if kind == "revision_b":
                return b_places.get(inst)
            if inst in assignment:
                return (assignment[inst]["x"], assignment[inst]["y"])
            return c_places[inst] if shared_register(inst) else None

        ports, wires, cells, loads_sdc = [], [], [], []
        port_of = {}
        for index, net in enumerate(inputs):
            port_of[net] = f"in_{index}"
            ports.append(f"input in_{index}")
        for index, net in enumerate(outputs):
            port_of[net] = f"out_{index}"
            ports.append(f"output out_{index}")
        net_name = {}
        for index, net in enumerate(sorted(guard_nets)):
            net_name[net] = port_of.get(net, f"n_{index}")
            if net not in port_of:
                wires.append(f"  wire n_{index};")
        for inst in sorted(guard):
            master = added[inst] if kind == "revision_b" else assignment[inst]["master"]
            pins = []
            for net, members in guard_nets.items():
                for member, pin in members:
                    if member == inst:
                        pins.append(f".{pin}({net_name[net]})")
            cells.append(f"  {master} {inst} ({', '.join(pins)});")

        # wire of each net from its pins' places; old readers as a fixed load
        for net in sorted(guard_nets):
            points, readers = [], 0
            driver = b_drivers.get(net)
            if driver and driver[0] not in guard:
                points.append(place(driver[0]))
            for inst, pin in b_loads.get(net, []):
                if pin in ("SI", "SE"):
                    continue
                if inst in guard:
                    points.append(place(inst))
                elif inst not in added:
                    readers += 1
                    if kind == "revision_b":
                        points.append(b_places.get(inst))
                    else:
                        register = register_of(a_net_of.get((inst, pin)), a_drivers, a_masters, a_net_of)
                        spots = [c_places[load] for load, _p in functional_loads(c_loads, c_net_of_output.get((register, "QN"), ""))
                                 if load in c_places] if register else []
                        points.extend(spots)
            if driver and driver[0] in guard:
                points.append(place(driver[0]))
            points = [point for point in points if point is not None]
            wire = WIRE_FF_PER_UM * length(points)
            name = net_name[net]
            if name.startswith("in_"):
                loads_sdc.append(f"set_load {wire + READER_FF * readers:.3f} [get_ports {name}]")
            elif name.startswith("out_"):
                loads_sdc.append(f"set_load {wire + READER_FF * readers:.3f} [get_ports {name}]")
            else:
                loads_sdc.append(f"set_load {wire:.3f} [get_nets {name}]")

        verilog = (f"module guard_estimate ({', '.join(port.split()[1] for port in ports)});\n"
                   + "".join(f"  {port};\n" for port in ports) + "\n".join(wires) + "\n"
                   + "\n".join(cells) + "\nendmodule\n")
        drivers_sdc = []
        for net in inputs:
            driver = b_drivers.get(net)
            master = b_masters.get(driver[0]) if driver else None
            if kind != "revision_b" and driver:
                master = c_masters.get(driver[0], master)
            if master and master.startswith("SDF"):
                drivers_sdc.append(f"set_driving_cell -lib_cell {master} -pin QN [get_ports {port_of[net]}]")
        sdc = ("create_clock -name core_clk -period 909\n"
               "set_input_delay 0 -clock core_clk [all_inputs]\n"
               "set_output_delay 0 -clock core_clk [all_outputs]\n"
               + "\n".join(drivers_sdc + loads_sdc) + "\n")
        return verilog, sdc

    work = args.work
    os.makedirs(work, exist_ok=True)
    arrivals = {}
    for kind in ("revision_b", "compact"):
        verilog, sdc = scenario(kind)
        with open(os.path.join(work, f"{kind}.v"), "w") as handle:
            handle.write(verilog)
        with open(os.path.join(work, f"{kind}.sdc"), "w") as handle:
            handle.write(sdc)
        arrivals[kind] = time_guard(work, kind, len(outputs))

    budget = args.slack
    rows, failures = [], 0
    for index, net in enumerate(outputs):
        before = arrivals["revision_b"][f"out_{index}"]
        after = arrivals["compact"][f"out_{index}"]
        margin = budget - (after - before)
        if margin < 0:
            failures += 1
        readers = [inst for inst, _pin in b_loads.get(net, []) if inst not in added]
        rows.append((net, readers[0] if readers else "-", before, after, margin))
    lines += ["", "# guard paths at the slow corner: worst arrival at each guard output",
              f"# revision B's slack on the guard paths: {budget:.1f} ps",
              "# output net\tfirst reader in revision B\trevision B ps\ton spares ps\tslack left ps"]
    for net, reader, before, after, margin in sorted(rows, key=lambda row: row[4]):
        lines.append(f"{net}\t{reader}\t{before:.1f}\t{after:.1f}\t{margin:.1f}")
    worst = min(rows, key=lambda row: row[4])
    summary = (f"spare_assignment: {len(rows)} guard paths, worst {worst[0]}: {worst[2]:.1f} ps in revision B, "
               f"{worst[3]:.1f} ps on spares, {worst[4]:.1f} ps of revision B's {budget:.1f} ps left")
    lines.append("")
    lines.append("# " + summary)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary)
    print(f"spare_assignment: report in {args.report}")
    if failures:
        print(f"spare_assignment: FAIL {failures} guard paths lose more than revision B's slack")
        sys.exit(1)
    print("spare_assignment: PASS")


def time_guard(work, kind, count):
    """Worst arrival at each output of the guard, from the timer at the slow corner."""
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    script = os.path.join(work, f"{kind}.tcl")
    with open(script, "w") as handle:
        handle.write(f"foreach lib [glob {lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib*] {{ read_liberty $lib }}\n")
        handle.write(f"read_lef {lef_dir}/asap7_tech_1x_201209.lef\n")
        for vt in ("R", "L", "SL"):
            handle.write(f"read_lef {lef_dir}/asap7sc7p5t_28_{vt}_1x_220121a.lef\n")
        handle.write(f"read_verilog {work}/{kind}.v\nlink_design guard_estimate\nread_sdc {work}/{kind}.sdc\n")
        # the outputs are required at the period, so the arrival is the period less the slack
        handle.write(f"for {{set index 0}} {{$index < {count}}} {{incr index}} {{\n"
                     f"    set path [lindex [find_timing_paths -to [get_ports out_$index] -path_delay max] 0]\n"
                     f"    puts \"arrival out_$index [expr {{909.0 - [get_property $path slack]}}]\"\n}}\n")
    log = os.path.join(work, f"{kind}.log")
    with open(log, "w") as handle:
        result = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"spare_assignment: the timer failed on the {kind} guard, see {log}")
    arrivals = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"arrival (out_\d+) (\S+)", line)
            if match:
                arrivals[match.group(1)] = float(match.group(2))
    if len(arrivals) != count:
        sys.exit(f"spare_assignment: the timer gave {len(arrivals)} of {count} arrivals for the {kind} guard, see {log}")
    return arrivals


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser(
        "plan", help="print the cluster's plan lines: twice each type that revision B added to revision A, "
        "one drive step up at the same threshold voltage")
    plan_parser.add_argument("start")
    plan_parser.add_argument("revised")
    assign_parser = commands.add_parser(
        "assign", help="put revision B's added cells on the nearest spares of their type and time the guard "
        "paths at the slow corner against revision B's slack; fails on a missing spare or a lost slack")
    assign_parser.add_argument("start", help="revision A's final netlist")
    assign_parser.add_argument("revised", help="revision B's final netlist")
    assign_parser.add_argument("start_def", help="revision A's final DEF")
    assign_parser.add_argument("revised_def", help="revision B's final DEF")
    assign_parser.add_argument("spares", help="the compact layout's spare list")
    assign_parser.add_argument("layout_def", help="the compact layout's DEF")
    assign_parser.add_argument("--slack", type=float, default=80.3,
                               help="revision B's setup slack on the guard paths at the slow corner, ps")
    assign_parser.add_argument("--report", required=True)
    assign_parser.add_argument("--work", required=True, help="folder for the timer's inputs and logs")
    arguments = parser.parse_args()
    if arguments.command == "plan":
        plan(arguments)
    else:
        guard_paths(arguments)
