#!/usr/bin/env python3
"""Compares a block's abstract with the committed pin table: the size, and
every signal pin's layer and rectangle. The table holds release 1.0's pins,
so a pin that moved, changed layer, appeared or went missing fails."""
import argparse
import re
import sys


def fail(message):
    print(f"PINCHECK FAIL {message}")
    sys.exit(1)


def read_table(path):
    pins = {}
    die = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        found = re.match(r"# Die ([0-9.]+) x ([0-9.]+) um", line)
        if found:
            die = (float(found.group(1)), float(found.group(2)))
        if line.startswith("#") or line.startswith("name,") or not line.strip():
            continue
        fields = line.split(",")
        if len(fields) != 8:
            fail(f"{path}: unreadable row {line}")
        name, layer = fields[:2]
        try:
            box = tuple(round(float(value), 3) for value in fields[2:6])
        except ValueError:
            fail(f"{path}: unreadable row {line}")
        if name in pins:
            fail(f"{path}: pin {name} twice")
        pins[name] = (layer, box)
    if not pins or die is None:
        fail(f"{path}: no pins or no die size")
    return die, pins


def read_abstract(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}\n", text, re.S | re.M)
    if not match:
        fail(f"{path} has no macro {top}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {top} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
        name, text = pin.groups()
        use = re.search(r"^\s*USE\s+(\S+)\s*;", text, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = []
        layer = None
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    fail(f"{path}: pin {name} has an unreadable shape: {line.strip()}")
                shapes.append((layer, tuple(round(float(value), 3) for value in words[1:5])))
            elif words[:1] in (["POLYGON"], ["VIA"]):
                fail(f"{path}: pin {name} has a shape other than a rectangle")
        if len(shapes) != 1:
            fail(f"{path}: pin {name} has {len(shapes)} shapes, the table one")
        pins[name] = shapes[0]
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("table")
    parser.add_argument("lef")
    args = parser.parse_args()

    die, table = read_table(args.table)
    size, abstract = read_abstract(args.lef, args.top)
    faults = []
    if abs(size[0] - die[0]) > 0.0005 or abs(size[1] - die[1]) > 0.0005:
        faults.append(f"size {size[0]} x {size[1]} against the table's {die[0]} x {die[1]}")
    for name in sorted(set(table) | set(abstract)):
        if name not in abstract:
            faults.append(f"pin {name} is missing from the abstract")
        elif name not in table:
            faults.append(f"pin {name} has no row in the table")
        elif table[name] != abstract[name]:
            faults.append(f"pin {name} differs: {abstract[name][0]} {abstract[name][1]} against {table[name][0]} {table[name][1]}")
    print(f"PINCHECK {len(table)} pins in {args.table}, {len(abstract)} signal pins in {args.lef}")
    for fault in faults[:20]:
        print(f"PINCHECK {fault}")
    if faults:
        fail(f"{len(faults)} differences")
    print(f"PINCHECK PASS size and all {len(table)} signal pins equal the table")


if __name__ == "__main__":
    main()
