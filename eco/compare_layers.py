#!/usr/bin/env python3
"""Mask layers whose shapes differ between two GDS files of the same top cell.

Each layer of either file is flattened and compared by XOR. Names come from
the layer map of the kit's KLayout technology file, and the base layers that
it leaves out go by number. The script prints one
line a layer and exits 1 when a file can't be read or a layer listed under
--held differs.
"""
import argparse
import re
import sys

import klayout.db as db


def layer_names(tech):
    text = open(tech).read()
    names = {}
    for mapping in re.findall(r"layer_map\(([^)]*)\)", text):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping):
            names[(int(layer), int(datatype))] = name
    if not names:
        raise SystemExit(f"compare_layers: no layer map in {tech}")
    return names


def flat_regions(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"compare_layers: {path} has no cell {top}")
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return regions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not differ")
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    names = layer_names(args.tech)
    before = flat_regions(args.before, args.top)
    after = flat_regions(args.after, args.top)
    faults = []
    changed = []
    for key in sorted(set(before) | set(after)):
        # Layers that the map leaves out are the cells' base layers.
        name = names.get(key, f"{key[0]}/{key[1]}")
        old = before.get(key, db.Region())
        new = after.get(key, db.Region())
        removed = old - new
        added = new - old
        if removed.is_empty() and added.is_empty():
            print(f"LAYER {name:10s} same ({old.count()} shapes)")
            continue
        changed.append(name)
        print(f"LAYER {name:10s} differs: {removed.count()} pieces removed ({removed.area() / 1e6:.3f} um2), "
              f"{added.count()} added ({added.area() / 1e6:.3f} um2)")
        if name in args.held:
            faults.append(f"{name} is held and differs")
    for fault in faults:
        print(f"LAYER FAIL {fault}")
    print(f"LAYERS changed: {' '.join(changed) if changed else 'none'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
