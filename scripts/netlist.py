"""Flat gate-level Verilog: read, index by net, write back.

The synthesized netlist is one flat module: port and wire declarations,
then one instance a statement with named pin connections. A connection is
a net, a constant or a concatenation of them (macro buses, most
significant bit first). Cell pin directions and sizes come from LEF.
"""
import gzip
import os
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*?)\);\s*$",
                      re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\((.*?)\)\s*(?:,|$)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)


def split_nets(text):
    """A connection as a list of bits, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        return [part.strip() for part in re.split(r",(?![^\[]*\])", inner) if part.strip()]
    return [text]


def clean(net):
    """Escaped names end with a space; keep the name without it."""
    return net.strip()


class Cell:
    __slots__ = ("master", "name", "pins", "order")

    def __init__(self, master, name, pins, order):
        self.master = master
        self.name = name
        self.pins = pins  # pin name -> list of bits (nets), MSB first
        self.order = order  # pin names as written


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        first = INSTANCE.search(text, text.index(";") + 1)
        # everything before the first instance (header, ports, wires) is kept as written
        self.head = text[:first.start()]
        end = text.rindex("endmodule")
        body = text[first.start():end]
        self.tail = text[end:]
        self.cells = []
        for match in INSTANCE.finditer(body):
            master, name, connections = match.group(1), match.group(2), match.group(3)
            if master in ("wire", "input", "output", "assign"):
                continue
            pins, order = {}, []
            for pin in PIN.finditer(connections):
                pins[pin.group(1)] = [clean(net) for net in split_nets(pin.group(2))]
                order.append(pin.group(1))
            self.cells.append(Cell(master, clean(name), pins, order))
        if "assign" in body:
            raise SystemExit(f"netlist: {path} holds assign statements, which this reader does not take")
        self.ports = {}
        for direction, msb, lsb, names in PORT.findall(self.head):
            for name in names.split(","):
                name = name.strip()
                if msb:
                    for bit in range(int(lsb), int(msb) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction

    def write(self, path, removed=()):
        removed = set(removed)
        lines = [self.head]
        for cell in self.cells:
            if cell.name in removed:
                continue
            name = cell.name + " " if cell.name.startswith("\\") else cell.name
            parts = []
            for pin in cell.order:
                bits = cell.pins[pin]
                if len(bits) == 1:
                    text = bits[0] + (" " if bits[0].startswith("\\") else "")
                else:
                    text = "{ " + ", ".join(b + (" " if b.startswith("\\") else "") for b in bits) + " }"
                parts.append(f"    .{pin}({text})")
            lines.append(f"  {cell.master} {name} (\n" + ",\n".join(parts) + "\n  );\n")
        lines.append(self.tail)
        with open(path, "w") as handle:
            handle.write("".join(lines))


class Library:
    """Cell sizes and pin directions from LEF files."""

    def __init__(self, lef_files):
        self.size = {}
        self.direction = {}  # (master, pin) -> INPUT/OUTPUT
        self.macro = set()
        for path in lef_files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for block in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
                master, body = block.group(1), block.group(2)
                size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
                if size:
                    self.size[master] = float(size.group(1)) * float(size.group(2))
                if re.search(r"CLASS\s+BLOCK", body):
                    self.macro.add(master)
                for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                    direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                    if direction:
                        self.direction[(master, pin.group(1))] = direction.group(1).upper()
                        # a bus pin's bits share a direction under the bus's name
                        self.direction[(master, pin.group(1).split("[")[0])] = direction.group(1).upper()

    @staticmethod
    def asap7(flow_home=None):
        flow_home = flow_home or os.environ["FLOW_HOME"]
        platform = os.path.join(flow_home, "platforms", "asap7", "lef")
        files = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
        files += [os.path.join(platform, f"{macro}.lef") for macro in
                  ("fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46")]
        return Library(files)

    def is_output(self, master, pin):
        direction = self.direction.get((master, pin))
        if direction is None:
            raise KeyError(f"no direction for {master}/{pin}")
        return direction == "OUTPUT"


def connectivity(netlist, library):
    """Driver and loads of each net bit: (cell, pin, bit index) tuples."""
    drivers, loads = {}, {}
    for cell in netlist.cells:
        for pin, bits in cell.pins.items():
            output = library.is_output(cell.master, pin)
            for index, net in enumerate(bits):
                if re.match(r"^\d+'[bh]", net):
                    continue
                entry = (cell, pin, len(bits) - 1 - index)
                if output:
                    drivers[net] = entry
                else:
                    loads.setdefault(net, []).append(entry)
    return drivers, loads
