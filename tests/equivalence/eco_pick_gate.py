#!/usr/bin/env python3
"""Gate to change for the revision B equivalence test"""

import re
import sys

# swaps that keep every pin and change the function
SWAPS = [("AO", "OA"), ("OA", "AO"), ("AND", "OR"), ("OR", "AND"), ("NAND", "NOR"), ("NOR", "NAND"),
         ("XNOR", "XOR"), ("XOR", "XNOR")]


def main():
    path, register = sys.argv[1], sys.argv[2]
    lines = open(path).read().split("\n")
    text = "\n".join(lines)
    cell = re.search(r"^\s*\S+\s+\\" + re.escape(register) + r"\$\S*\s*\((.*?)\);", text, re.M | re.S)
    if not cell:
        print(f"eco_pick_gate: no register {register} in {path}", file=sys.stderr)
        return 1
    data = re.search(r"\.D\(([^)\s]+)\s*\)", cell.group(1)).group(1)
    for match in re.finditer(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, pins = match.groups()
        if not re.search(r"\.Y\(" + re.escape(data) + r"\)", pins):
            continue
        for old, new in SWAPS:
            if master.startswith(old):
                line = text.count("\n", 0, match.start(1)) + 1
                print(line, name, master, new + master[len(old):])
                return 0
        print(f"eco_pick_gate: {register} is driven by {master} {name}, which has no swap", file=sys.stderr)
        return 1
    print(f"eco_pick_gate: no gate drives {data}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
