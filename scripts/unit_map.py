#!/usr/bin/env python3
# Map of a placed DEF with each unit's cells in a colour of its own and the
# macros outlined, as a PNG, for judging a floorplan arrangement
import argparse
import re
import struct
import sys
import zlib

COLOURS = [
    ("u_store_lane", (255, 255, 0)),
    ("u_train", (255, 140, 0)),
    ("u_candidate_queue", (255, 0, 255)),
    ("u_issue", (0, 255, 255)),
    ("u_throttle", (0, 255, 255)),
    ("u_tracker", (0, 120, 255)),
    ("u_pending_table.u_filter", (255, 40, 40)),
    ("u_pending_table", (150, 0, 0)),
    ("u_snoop", (0, 220, 0)),
    ("u_apb", (160, 160, 255)),
    ("u_counters", (120, 80, 40)),
    ("u_mbist", (200, 200, 200)),
    ("spare_", (255, 255, 255)),
]
OTHER = (90, 90, 90)
MACRO = (60, 60, 160)


def colour(name):
    name = name.replace("\\", "")
    for prefix, rgb in COLOURS:
        if name.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    arguments = parser.parse_args()

    units = die = None
    components = []
    with open(arguments.def_path) as stream:
        inside = False
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    components.append(match.groups())
    if not units or not die or not components:
        sys.exit(f"unit_map: no units, die or placed components in {arguments.def_path}")

    scale = arguments.scale / units
    width = int(die[0] * scale) + 1
    height = int(die[1] * scale) + 1
    pixels = bytearray(width * height * 3)
    counts = {}
    for name, master, _, x, y in components:
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        column = int(int(x) * scale)
        row = height - 1 - int(int(y) * scale)
        if master.startswith("fakeregfile"):
            size = (8.36, 28.0) if "64x64" in master else (8.36, 33.6)
            x2 = int((int(x) + size[0] * units) * scale)
            y2 = height - 1 - int((int(y) + size[1] * units) * scale)
            for r in range(max(y2, 0), row + 1):
                for c in range(column, min(x2, width - 1) + 1):
                    pixels[(r * width + c) * 3:(r * width + c) * 3 + 3] = bytes(MACRO)
            continue
        rgb = colour(name)
        counts[rgb] = counts.get(rgb, 0) + 1
        if 0 <= row < height and 0 <= column < width:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(rgb)
    write_png(arguments.png, width, height, pixels)
    print(f"MAP {len(components)} components, {width} x {height} pixels, wrote {arguments.png}")


if __name__ == "__main__":
    main()
