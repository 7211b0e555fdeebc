#!/usr/bin/env python3
"""Pin-for-pin comparison of two abstracts of one block: size, origin, class,
and every pin's direction, use and shapes. Obstructions are reported, not
judged, since they follow the block's own wiring."""
import argparse
import re
import sys


def fail(message):
    print(f"LEF FAIL {message}")
    sys.exit(1)


def read_macro(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}\n", text, re.S | re.M)
    if not match:
        fail(f"{path} has no macro {top}")
    body = match.group(1)
    header = {}
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        header[key] = "" if not found else " ".join(found.group(1).split())
    if not header["SIZE"]:
        fail(f"{path}: macro {top} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", body, re.S | re.M):
        lines = [" ".join(line.split()) for line in pin.group(2).splitlines() if line.strip()]
        pins[pin.group(1)] = lines
    if not pins:
        fail(f"{path}: macro {top} has no pins")
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\n", body, re.S | re.M)
    shapes = [] if not obstruction else [" ".join(line.split()) for line in obstruction.group(1).splitlines()]
    return header, pins, shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference = read_macro(args.reference, args.top)
    candidate = read_macro(args.candidate, args.top)
    faults = []
    for key in ("CLASS", "FOREIGN", "ORIGIN", "SIZE"):
        if reference[0][key] != candidate[0][key]:
            faults.append(f"{key} {reference[0][key]} against {candidate[0][key]}")
    for name in sorted(set(reference[1]) | set(candidate[1])):
        if name not in candidate[1]:
            faults.append(f"pin {name} is missing")
        elif name not in reference[1]:
            faults.append(f"pin {name} is new")
        elif reference[1][name] != candidate[1][name]:
            faults.append(f"pin {name} differs")
    print(f"LEF {len(reference[1])} pins in {args.reference}, {len(candidate[1])} in {args.candidate}")
    print(f"LEF obstructions: {len(reference[2])} and {len(candidate[2])} lines, "
          f"{'equal' if reference[2] == candidate[2] else 'different'} (not judged)")
    for fault in faults[:20]:
        print(f"LEF {fault}")
    if faults:
        fail(f"{len(faults)} differences")
    print(f"LEF PASS size, origin, class and all {len(reference[1])} pins equal")


if __name__ == "__main__":
    main()
