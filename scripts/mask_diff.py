"""Masks that one GDS changes against another, layer by layer."""
import argparse
import re
import sys
import time

import klayout.db as db


def layer_names(lyp_path):
    """GDS layer and datatype to the name that the layer properties give."""
    names = {}
    text = open(lyp_path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            parts = name.split()
            names[(int(match.group(1)), int(match.group(2)))] = parts[3] if len(parts) > 3 else name.strip()
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the start")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--layers", required=True, help="layer properties file naming the GDS layers")
    parser.add_argument("--allowed", nargs="+", required=True, help="masks that the change may alter")
    parser.add_argument("--out", help="list of changed masks to write")
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    base, base_top = load(arguments.base)
    changed, changed_top = load(arguments.changed)
    print(f"mask_diff: {arguments.base} against {arguments.changed}")

    infos = set()
    for layout in (base, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos.add((info.layer, info.datatype))

    rows = []
    for layer, datatype in sorted(infos):
        started = time.time()
        info = db.LayerInfo(layer, datatype)
        base_region = db.Region(base_top.begin_shapes_rec(base.layer(info)))
        changed_region = db.Region(changed_top.begin_shapes_rec(changed.layer(info)))
        difference = base_region ^ changed_region
        base_texts = sorted(str(text) for text in db.Texts(base_top.begin_shapes_rec(base.layer(info))).each())
        changed_texts = sorted(str(text) for text in db.Texts(changed_top.begin_shapes_rec(changed.layer(info))).each())
        if base_texts != changed_texts:
            difference.insert(db.Box(0, 0, 1, 1))
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        area = difference.area() * base.dbu * base.dbu
        rows.append((layer, datatype, name, difference.count(), area))
        print(f"mask_diff: {layer}/{datatype} {name}: {difference.count()} polygons differ, "
              f"{area:.4f} um2, {time.time() - started:.1f} s", flush=True)

    masks = {}
    for layer, datatype, name, count, area in rows:
        mask = name.split("/")[0] if "/" in name else name
        if count:
            masks.setdefault(mask, []).append((layer, datatype, count, area))
    lines = [f"# masks changed: {arguments.changed} against {arguments.base}, by scripts/mask_diff.py",
             "# mask\tGDS layer/datatype\tpolygons that differ\tarea um2"]
    for mask in sorted(masks, key=lambda name: min(entry[0] for entry in masks[name])):
        for layer, datatype, count, area in masks[mask]:
            lines.append(f"{mask}\t{layer}/{datatype}\t{count}\t{area:.4f}")
    if arguments.out:
        open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"mask_diff: masks changed: {' '.join(sorted(masks)) or 'none'}")

    outside = sorted(set(masks) - set(arguments.allowed))
    if outside:
        print(f"mask_diff: FAIL, changed outside {' '.join(arguments.allowed)}: {' '.join(outside)}")
        return 1
    print("mask_diff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
