#!/usr/bin/env python3
"""Bump feed points for the drop analysis"""

import argparse
import re
import sys

RAILS = ("VDD", "VSS")


# Read the die and each rail's M8 and M9 straps.
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
    die = [int(value) / units for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        sys.exit(f"bump_sources: {path} has no SPECIALNETS")
    straps = {rail: {"M8": [], "M9": []} for rail in RAILS}
    for net in re.split(r"^\s*- ", section[1], flags=re.M)[1:]:
        name = net.split()[0]
        if name not in RAILS:
            continue
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (M8|M9) (\d+)[^(;]*\( (\S+) (\S+) \) \( (\S+) (\S+) \)", net):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
            # a strap is (centre line, low end, high end, width)
            if layer == "M9":
                straps[name][layer].append((x0, min(y0, y1), max(y0, y1), int(width) / units))
            else:
                straps[name][layer].append((y0, min(x0, x1), max(x0, x1), int(width) / units))
    return die, straps


# Each rail gets its own regular array, and the two interleave: VSS sits
# half a pitch off VDD in both directions. By default VDD has one column more
# than VSS and VSS one row more than VDD, and both arrays are centred on the
# die. A shift moves both arrays, as a chip with another alignment would.
def lattice(low, high, first, pitch):
    start = first - pitch * ((first - low) // pitch)
    return [start + index * pitch for index in range(int((high - start) // pitch) + 1)]


def bump_sites(die, pitch, shift):
    x_low, y_low, x_high, y_high = die
    x_first = x_low + ((x_high - x_low) % pitch) / 2 + shift[0]
    y_first = y_low + ((y_high - y_low) % pitch) / 2 + pitch / 2 + shift[1]
    sites = {}
    for rail, offset in (("VDD", 0.0), ("VSS", pitch / 2)):
        columns = lattice(x_low, x_high, x_first + offset, pitch)
        rows = lattice(y_low, y_high, y_first + offset, pitch)
        sites[rail] = [(x, y) for y in rows for x in columns]
    return sites


# Feed every crossing of the rail's straps that lies wholly under the pad.
def points_under(site, pad, straps):
    x, y = site
    half = pad / 2
    columns = [strap for strap in straps["M9"] if abs(strap[0] - x) <= half - strap[3] / 2 and strap[1] <= y <= strap[2]]
    rows = [strap for strap in straps["M8"] if abs(strap[0] - y) <= half - strap[3] / 2 and strap[1] <= x <= strap[2]]
    return [[(column[0], row[0]) for row in sorted(rows)] for column in sorted(columns)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width, um")
    parser.add_argument("--shift", type=float, nargs=2, default=(0.0, 0.0), metavar=("X", "Y"),
                        help="move both arrays by this much, um")
    args = parser.parse_args()

    die, straps = read_def(args.def_file)

    # write one TOML array a rail, a comment line a bump
    print(f"# die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um", file=sys.stderr)
    for rail, sites in bump_sites(die, args.pitch, args.shift).items():
        print(f"sources.{rail} = [")
        total = 0
        for site in sites:
            columns = points_under(site, args.pad, straps[rail])
            count = sum(map(len, columns))
            if not count:
                sys.exit(f"bump_sources: no {rail} strap crossing under the pad at {site}")
            total += count
            print(f"    # bump at ({site[0]:.2f}, {site[1]:.2f})")
            for column in columns:
                print("    " + ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in column) + ",")
        print("]")
        print(f"# {rail}: {len(sites)} bumps, {total} points", file=sys.stderr)


if __name__ == "__main__":
    main()
