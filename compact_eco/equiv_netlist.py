#!/usr/bin/env python3
"""Verilog netlist for the equivalence check

The check compares functional mode, so the scan outputs come off the top
module's ports as they come off the reference, and their drivers then load
a wire. Taps, fillers and decaps carry no logic and are left out.

usage: equiv_netlist.py NETLIST OUT [--top NAME] [--port NAME]
"""
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", default="stonewall_epe")
    parser.add_argument("--port", default="scan_out")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # find the top module
    start = re.search(r"^\s*module\s+" + re.escape(args.top) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"equiv_netlist: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit(f"equiv_netlist: module {args.top} has no end in {args.netlist}")
    header_end = text.find(";", start.end())
    header = text[start.start():header_end + 1]
    body = text[header_end + 1:end]

    # take the port off the port list
    port = re.escape(args.port)
    header, count = re.subn(r",\s*" + port + r"\b(?!\[)|\b" + port + r"\b(?!\[)\s*,?", "", header, count=1)
    if count != 1:
        sys.exit(f"equiv_netlist: {args.port} is not in the port list of {args.top}")

    # declare it as a wire
    body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + port + r"\s*;",
                          r"\1wire\2" + args.port + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equiv_netlist: no output declaration of {args.port} in {args.top}")

    # drop physical-only cells
    kept, dropped = [], 0
    for statement in re.split(r"(?<=;)", body):
        words = statement.split()
        if words and PHYSICAL.match(words[0]):
            dropped += 1
            continue
        kept.append(statement)
    body = "".join(kept)

    with open(args.out, "w") as handle:
        handle.write(text[:start.start()] + header + body + text[end:])
    print(f"equiv_netlist: {args.port} taken off {args.top}, {dropped} physical cells dropped; "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
