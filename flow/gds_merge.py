# GDS of a DEF with the kit's cell layouts merged in
import argparse
import os
import re
import sys
import time

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--abstract", nargs="*", default=[],
                        help="macros without a layout, drawn from their LEF")
    return parser.parse_args()


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


# Words that may follow a point in a route, other than a via name
ROUTE_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "+", ";", "(", ")"}


def route_vias(words, vias):
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] == "VIA":
            fail(f"unparsed via statement in route: {' '.join(words)}")
        if word != ")" or index + 1 == len(words):
            continue
        via = index + 3 if words[index + 1] == "MASK" else index + 1
        if via >= len(words) or words[via] in ROUTE_WORDS or re.match(r"[-\d*]", words[via]):
            continue
        count = 1
        if via + 4 < len(words) and words[via + 1] == "DO" and words[via + 3] == "BY":
            count = int(words[via + 2]) * int(words[via + 4])
        vias[words[via]] = vias.get(words[via], 0) + count


def read_def_summary(path):
    """Design name, units, die area, masters and via placements as the DEF states them."""
    design = None
    units = None
    die = None
    masters = set()
    vias = {}
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters.add(words[2])
            elif section == "PINS":
                for index, word in enumerate(words[:-1]):
                    if word == "VIA" and index > 0 and words[index - 1] == "+":
                        vias[words[index + 1]] = vias.get(words[index + 1], 0) + 1
            elif section in ("SPECIALNETS", "NETS"):
                route_vias(words, vias)
    if design is None or units is None or die is None:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA line")
    return design, units, die, masters, vias


def reader_options(tech_file, lef_files, gds_files):
    # The technology's LEF list is relative to the DEF's folder, so it is
    # replaced by full paths. Without the technology LEF the DEF's vias are
    # dropped with only a warning.
    technology = db.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    # Every cell is taken from the GDS, never from its LEF view, so a cell
    # that the GDS lacks stays empty and is found below.
    config.macro_layout_files = [os.path.abspath(path) for path in gds_files]
    config.macro_resolution_mode = 2
    options.lefdef_config = config
    return technology, options


def lef_abstract(technology, lef_files, macro):
    """The macro's outline (235/0) from its LEF, and nothing else.

    The register files' LEF puts their M4 supply stripes 24 nm from the
    signal pins, under the 40 nm M4 spacing of the DRC deck, so drawn pins
    and stripes would break it where the macro itself will not. The cell
    stays a black box with its outline, as it is for a block streamed by the
    stock flow, and its pins are known from the LEF.
    """
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef_files[0])]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    options.lefdef_config = config
    for path in lef_files[1:]:
        with open(path) as lef:
            if not re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$", lef.read(), re.M):
                continue
        layout = db.Layout()
        layout.read(path, options)
        cell = layout.cell(macro)
        if cell is None:
            break
        kept = 0
        for index in layout.layer_indexes():
            if (layout.get_info(index).layer, layout.get_info(index).datatype) == (235, 0):
                kept += cell.shapes(index).size()
            else:
                cell.shapes(index).clear()
        if not kept:
            fail(f"the LEF of {macro} gives no outline")
        return layout, cell
    fail(f"no LEF defines macro {macro}")


def main():
    args = parse_args()
    start = time.time()
    for path in [args.def_file, args.tech] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # DEF as written
    design, units, die, masters, def_vias = read_def_summary(args.def_file)
    if design != args.top:
        fail(f"DEF design is {design}, expected {args.top}")

    # Layout with the cells resolved from the kit's GDS
    technology, options = reader_options(args.tech, args.lef, args.gds)
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None or len(layout.top_cells()) != 1:
        fail(f"expected one top cell {args.top}, got {[cell.name for cell in layout.top_cells()]}")

    # Macros drawn from their LEF
    drawn = []
    for macro in args.abstract:
        cell = layout.cell(macro)
        if cell is None or not (cell.is_ghost_cell() or cell.is_empty()):
            continue
        source_layout, source = lef_abstract(technology, args.lef, macro)
        cell.ghost_cell = False
        cell.copy_tree(source)
        drawn.append(macro)
        print(f"GDS {macro}: no layout in the kit, written from its LEF "
              f"(outline only, a black box)")

    # Every master must have a layout
    missing = sorted(master for master in masters
                     if layout.cell(master) is None or layout.cell(master).is_ghost_cell()
                     or layout.cell(master).is_empty())
    if missing:
        fail(f"{len(missing)} cells without a layout: {' '.join(missing)}")

    # Every via of the DEF must be there
    via_cells = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            via_cells[name[4:]] = via_cells.get(name[4:], 0) + size
    expected = sum(def_vias.values())
    found = sum(via_cells.values())
    wrong = sorted(name for name in set(def_vias) | set(via_cells)
                   if def_vias.get(name, 0) != via_cells.get(name, 0))
    for name in wrong[:10]:
        print(f"GDS via {name}: {def_vias.get(name, 0)} in the DEF, {via_cells.get(name, 0)} in the layout")
    if expected == 0 or wrong:
        fail(f"{expected} vias in the DEF, {found} in the layout")
    cut_layers = [index for index in layout.layer_indexes()
                  if re.fullmatch(r"V\d", layout.get_info(index).name)]
    cuts = {}
    for index in cut_layers:
        name = layout.get_info(index).name
        cuts[name] = top.shapes(index).size() + sum(
            layout.cell("VIA_" + via).shapes(index).size() * count for via, count in via_cells.items())
    uncut = sorted(via for via in via_cells
                   if all(layout.cell("VIA_" + via).shapes(index).size() == 0 for index in cut_layers))
    if uncut:
        fail(f"vias without cuts: {' '.join(uncut)}")
    print(f"GDS vias {found} of {expected}, cuts " + ", ".join(f"{name} {cuts[name]}" for name in sorted(cuts)))

    # Write
    save = technology.save_layout_options
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    # It takes the final name only once it has been read back.
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    written = args.out + ".part"
    layout.write(written, save)

    # Read back
    check = db.Layout()
    check.read(written)
    tops = [cell.name for cell in check.top_cells()]
    if tops != [args.top]:
        fail(f"{written} has top cells {tops}")
    scale = 1.0 / (units * check.dbu)
    die_box = db.Box(*[round(value * scale) for value in die])
    box = check.top_cell().bbox()
    print(f"GDS {args.out}: {os.path.getsize(written) / 1e6:.1f} MB, {check.cells()} cells, "
          f"top {args.top} {box.to_dtype(check.dbu)} um, die {die_box.to_dtype(check.dbu)} um")
    if box != die_box:
        fail("the top cell's extent differs from the die area")
    os.replace(written, args.out)
    print(f"GDS PASS: {len(masters)} masters, {len(drawn)} from LEF, "
          f"{time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
