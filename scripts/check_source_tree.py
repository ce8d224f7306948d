#!/usr/bin/env python3
"""Check a patched source tree against the project's sources and a file list.

Every file under SRC/rtl must either be a file of the project's rtl/ folder
(a copy, patched or not) or be named in the variant's file list. Anything
else, such as a backup or reject file that a patch tool left, fails the
check with its name.

usage: check_source_tree.py SRC_DIR DESIGN_JSON [RTL_DIR]
"""
import json
import os
import sys


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__.strip().splitlines()[-1])
        return 2
    src, design_json = argv[1], argv[2]
    rtl = argv[3] if len(argv) == 4 else "rtl"
    tree = os.path.join(src, "rtl")
    if not os.path.isdir(tree):
        print(f"source tree: {tree} is missing")
        return 1
    if not os.path.isdir(rtl):
        print(f"source tree: {rtl} is missing")
        return 1
    with open(design_json) as handle:
        listed = {os.path.normpath(name) for name in json.load(handle)["files"]}
    found, stray = 0, []
    for root, _dirs, files in os.walk(tree):
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, tree)
            found += 1
            if os.path.isfile(os.path.join(rtl, relative)):
                continue
            if os.path.normpath(path) in listed:
                continue
            stray.append(relative)
    if found == 0:
        print(f"source tree: {tree} holds no files")
        return 1
    if stray:
        for relative in stray:
            print(f"source tree: {relative} is neither in {rtl}/ nor in {design_json}")
        print(f"source tree: FAIL, {len(stray)} stray files of {found}")
        return 1
    print(f"source tree: PASS, {found} files, each in {rtl}/ or named in {design_json}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
