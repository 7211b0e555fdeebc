#!/usr/bin/env python3
# Pin table of the integration notes, or the committed table of every signal
# pin that the floorplan places (--csv), from the placed pins of a DEF
import argparse
import hashlib
import re
import sys

GROUPS = [
    ("st0", "``st0_*``", lambda name: name.startswith("st0_")),
    ("st1", "``st1_*``", lambda name: name.startswith("st1_")),
    ("l2_req", "``l2_req_*``", lambda name: name.startswith("l2_req_")),
    ("l2_fill", "``l2_fill_*``", lambda name: name.startswith("l2_fill_")),
    ("snp_req", "``snp_req_*``", lambda name: name.startswith("snp_req_")),
    ("snp_rsp", "``snp_rsp_*``", lambda name: name.startswith("snp_rsp_")),
    ("apb", "``apb_*``", lambda name: name.startswith("apb_")),
    ("clocks", "clocks and resets", lambda name: name in ("clk", "pclk", "rst_n", "preset_n")),
    ("test", "test", lambda name: name in ("test_mode", "scan_en") or re.fullmatch(r"scan_(in|out)\[\d+\]", name)),
]
SINGLE = ["clk", "pclk", "rst_n", "preset_n", "test_mode", "scan_en"]
EDGES = ["west", "south", "east", "north"]

# Pin shapes turned by the placement's orientation
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


def read_pins(path):
    """Units, die box and the signal pins of a DEF, each {name, layer, box}."""
    units = die = None
    statements = []
    try:
        with open(path) as stream:
            inside = False
            text = []
            for line in stream:
                words = line.split()
                if not inside:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[:1] == ["DIEAREA"]:
                        numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                        die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                    elif words[:1] == ["PINS"]:
                        inside = True
                elif words[:2] == ["END", "PINS"]:
                    break
                else:
                    text.append(line)
            else:
                raise Failure(f"{path}: no PINS section")
            statements = [statement.split() for statement in " ".join(text).split(";") if statement.strip()]
    except OSError as error:
        raise Failure(str(error))
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA before the pins")

    pins = []
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise Failure(f"{path}: unreadable pin statement {' '.join(words[:6])}")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        layer = shape = place = None
        for index, word in enumerate(words):
            if word == "LAYER" and layer is None:
                layer = words[index + 1]
                numbers = re.findall(r"-?\d+", " ".join(words[index + 2:index + 12]))
                shape = [int(number) for number in numbers[:4]]
            elif word in ("PLACED", "FIXED", "COVER") and place is None:
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if layer is None or len(shape) != 4:
            raise Failure(f"{path}: pin {name} has no shape")
        if place is None:
            raise Failure(f"{path}: pin {name} is not placed")
        x, y, orient = place
        if orient not in ORIENTS:
            raise Failure(f"{path}: pin {name} has orientation {orient}")
        corners = [ORIENTS[orient](shape[0], shape[1]), ORIENTS[orient](shape[2], shape[3])]
        box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
               x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        pins.append({"name": name, "layer": layer, "box": box})
    return units, die, pins


def edge_of(box, die):
    touching = [edge for edge, hit in zip(EDGES, (box[0] <= die[0], box[1] <= die[1], box[2] >= die[2], box[3] >= die[3])) if hit]
    return touching[0] if len(touching) == 1 else None


def microns(value, units):
    return f"{value / units:.3f}"


def position(pin, edge):
    box = pin["box"]
    if edge in ("south", "north"):
        return (box[0] + box[2]) / 2
    return (box[1] + box[3]) / 2


def table(path, out):
    units, die, pins = read_pins(path)
    if not pins:
        raise Failure(f"{path}: no signal pins")

    # Group, edge and place of every pin
    rows = {}
    faults = []
    for pin in pins:
        groups = [key for key, _, member in GROUPS if member(pin["name"])]
        edge = edge_of(pin["box"], die)
        if len(groups) != 1:
            faults.append(f"port {pin['name']} is in {len(groups)} groups")
            continue
        if edge is None:
            faults.append(f"pin {pin['name']} does not lie on exactly one die edge")
            continue
        pin["edge"] = edge
        rows.setdefault((groups[0], edge, pin["layer"]), []).append(position(pin, edge))
    for key, _, _ in GROUPS:
        if not any(row[0] == key for row in rows):
            faults.append(f"group {key} has no pin")
    if faults:
        raise Failure(f"{path}: " + "; ".join(faults))

    labels = {key: label for key, label, _ in GROUPS}
    order = {key: number for number, (key, _, _) in enumerate(GROUPS)}
    lines = [
        f".. Generated by scripts/pin_table.py from {path}. Run make pin-table after the pins move.",
        "",
        f".. list-table:: Signal pins by edge ({len(pins)} pins, positions from the die's lower-left corner)",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Ports",
        "     - Layer",
        "     - Pins",
        "     - Position along the edge (µm)",
        "     - Least pitch (µm)",
    ]
    for group, edge, layer in sorted(rows, key=lambda row: (EDGES.index(row[1]), min(rows[row]), order[row[0]])):
        places = sorted(rows[(group, edge, layer)])
        axis = "x" if edge in ("south", "north") else "y"
        steps = [b - a for a, b in zip(places, places[1:])]
        pitch = microns(min(steps), units) if steps else ""
        span = f"{axis} {microns(places[0], units)}" if len(places) == 1 else \
            f"{axis} {microns(places[0], units)} to {microns(places[-1], units)}"
        lines += [
            f"   * - {edge.capitalize()}",
            f"     - {labels[group]}",
            f"     - {layer}",
            f"     - {len(places)}",
            f"     - {span}",
            f"     - {pitch}",
        ]

    lines += [
        "",
        ".. list-table:: Clock, reset and test pins",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Edge",
        "     - Layer",
        "     - Position (µm)",
    ]
    named = {pin["name"]: pin for pin in pins}
    for name in SINGLE:
        if name not in named:
            raise Failure(f"{path}: no pin {name}")
        pin = named[name]
        axis = "x" if pin["edge"] in ("south", "north") else "y"
        lines += [
            f"   * - ``{name}``",
            f"     - {pin['edge'].capitalize()}",
            f"     - {pin['layer']}",
            f"     - {axis} {microns(position(pin, pin['edge']), units)}",
        ]

    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"PINS {len(pins)} pins in {len(rows)} rows from {path}, wrote {out}")


def pin_csv(path, out, source):
    """Every signal pin's layer, rectangle, edge and order along its edge."""
    units, die, pins = read_pins(path)
    if not pins:
        raise Failure(f"{path}: no signal pins")
    for pin in pins:
        pin["edge"] = edge_of(pin["box"], die)
        if pin["edge"] is None:
            raise Failure(f"{path}: pin {pin['name']} does not lie on exactly one die edge")
    with open(path, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    lines = [
        f"# Signal pins of {source}, written by scripts/pin_table.py --csv from its final DEF",
        f"# (SHA-256 {digest}).",
        f"# Die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um. Rectangles in um from the",
        "# die's lower-left corner; order counts along the edge, west to east or south to north.",
        "name,layer,x1,y1,x2,y2,edge,order",
    ]
    for edge in EDGES:
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (position(pin, edge), pin["name"]))
        for order, pin in enumerate(on_edge):
            box = pin["box"]
            lines.append(",".join([pin["name"], pin["layer"]] + [microns(value, units) for value in box] + [edge, str(order)]))
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"PINS {len(pins)} pins from {path}, wrote {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def")
    parser.add_argument("--out", default="doc/integration_pins.rst")
    parser.add_argument("--csv", help="write the pin table for the floorplan here instead")
    parser.add_argument("--source", default="the layout", help="the release that the DEF belongs to, for the header")
    arguments = parser.parse_args()
    try:
        if arguments.csv:
            pin_csv(arguments.def_path, arguments.csv, arguments.source)
        else:
            table(arguments.def_path, arguments.out)
    except Failure as failure:
        print(f"PINS FAIL: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
