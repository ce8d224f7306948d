#!/usr/bin/env python3
"""M4 capacity at the bank channel mouths, from the global route's guides.

A mouth is the channel's width between the two banks of a facing pair, from
MOUTH um inside the channel to MOUTH um into the centre band. In each gcell
of it, the M4 tracks that the global router may fill (the gcell's height
over the M4 pitch, less the layer adjustment) are set against the nets whose
M4 guides cover that gcell. Prints each mouth's demand, capacity, the
fullest gcell, the gcells at or over their usable tracks and the spare
share. It reports and judges nothing: the global router's own overflow
count is the judge.

usage: mouth_capacity.py GUIDES DEF [--mouth UM] [--pitch UM] [--adjustment SHARE]
"""
import argparse
import collections
import re
import sys


def read_macros(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    core = None
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"mouth_capacity: {path} has no COMPONENTS")
    banks = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fakeram_256x64)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section[1], re.M):
        banks.append((name, int(x), int(y), orient))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    return units, banks, die


def read_guides(path):
    """Rectangles of M4 guides, by net."""
    guides = collections.defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line == "(":
                continue
            if line == ")":
                net = None
                continue
            fields = line.split()
            if net is None or len(fields) != 5:
                net = line
                continue
            if fields[4] == "M4":
                guides[net].append(tuple(int(v) for v in fields[:4]))
    if not guides:
        sys.exit(f"mouth_capacity: no M4 guides in {path}")
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("--mouth", type=float, default=4.0, help="depth on each side of the mouth, um")
    parser.add_argument("--channel", type=float, default=14.0, help="channel width, um")
    parser.add_argument("--pitch", type=float, default=0.048, help="M4 track pitch, um")
    parser.add_argument("--adjustment", type=float, default=0.25, help="share of tracks kept from global routing")
    args = parser.parse_args()

    units, banks, die = read_macros(args.def_file)
    guides = read_guides(args.guides)
    # the gcell is the smallest guide's side
    gcell = min(min(x1 - x0, y1 - y0) for rects in guides.values() for x0, y0, x1, y1 in rects)
    height_bank = round(42.0 * units)
    width_bank = round(16.72 * units)
    mouths = []
    for name, x, y, orient in banks:
        if orient not in ("FN", "MY"):
            continue
        x0 = x + width_bank
        x1 = x0 + round(args.channel * units)
        south = y < (die[1] + die[3]) / 2
        edge = y + height_bank if south else y
        depth = round(args.mouth * units)
        mouths.append(("south" if south else "north", x0, edge - depth, x1, edge + depth))
    if len(mouths) != 6:
        sys.exit(f"mouth_capacity: found {len(mouths)} mouths, expected 6")

    tracks = gcell / units / args.pitch * (1.0 - args.adjustment)
    print(f"mouth_capacity: gcell {gcell / units:.3f} um, {tracks:.1f} usable M4 tracks a gcell")
    print(f"{'mouth':24s} {'gcells':>6s} {'demand':>7s} {'capacity':>8s} {'fullest':>8s} {'full':>5s} {'spare':>7s}")
    for side, x0, y0, x1, y1 in sorted(mouths, key=lambda m: (m[0], m[1])):
        usage = collections.Counter()
        for rects in guides.values():
            cells = set()
            for gx0, gy0, gx1, gy1 in rects:
                if gx1 <= x0 or gx0 >= x1 or gy1 <= y0 or gy0 >= y1:
                    continue
                for cx in range(max(gx0, x0 - (x0 % gcell)), min(gx1, x1), gcell):
                    for cy in range(max(gy0, y0 - (y0 % gcell)), min(gy1, y1), gcell):
                        cells.add((cx // gcell, cy // gcell))
            for cell in cells:
                usage[cell] += 1
        count = ((x1 - x0) // gcell) * ((y1 - y0) // gcell)
        demand = sum(usage.values())
        capacity = tracks * count
        fullest = max(usage.values()) if usage else 0
        full = sum(1 for value in usage.values() if value >= tracks)
        label = f"{side} x {x0 / units:.1f}-{x1 / units:.1f}"
        print(f"{label:24s} {count:6d} {demand:7d} {capacity:8.0f} {fullest:8d} {full:5d} "
              f"{100.0 * (1 - demand / capacity):6.1f}%")


if __name__ == "__main__":
    main()
