#!/usr/bin/env python3
# Static IR drop of one rail over the die, as a small PNG
import argparse
import csv
import math
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")

WIDTH, HEIGHT = 600, 320
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (205, 205, 205)

# Viridis at five points
COLOURS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]

# 5 x 9 glyphs, baseline under the seventh row
GLYPHS = {
    " ": [],
    "0": [".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."],
    "1": ["..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "2": [".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"],
    "3": ["####.", "....#", "....#", ".###.", "....#", "....#", "####."],
    "4": ["...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."],
    "5": ["#####", "#....", "####.", "....#", "....#", "#...#", ".###."],
    "6": ["..##.", ".#...", "#....", "####.", "#...#", "#...#", ".###."],
    "7": ["#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."],
    "8": [".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."],
    "9": [".###.", "#...#", "#...#", ".####", "....#", "...#.", ".##.."],
    ".": [".....", ".....", ".....", ".....", ".....", ".##..", ".##.."],
    ",": [".....", ".....", ".....", ".....", ".....", ".##..", "..#..", ".#..."],
    "(": ["...#.", "..#..", ".#...", ".#...", ".#...", "..#..", "...#."],
    ")": [".#...", "..#..", "...#.", "...#.", "...#.", "..#..", ".#..."],
    "-": [".....", ".....", ".....", ".###.", ".....", ".....", "....."],
    "D": ["####.", "#...#", "#...#", "#...#", "#...#", "#...#", "####."],
    "S": [".####", "#....", "#....", ".###.", "....#", "....#", "####."],
    "V": ["#...#", "#...#", "#...#", "#...#", "#...#", ".#.#.", "..#.."],
    "a": [".....", ".....", ".###.", "....#", ".####", "#...#", ".####"],
    "b": ["#....", "#....", "#.##.", "##..#", "#...#", "#...#", "####."],
    "c": [".....", ".....", ".###.", "#....", "#....", "#...#", ".###."],
    "d": ["....#", "....#", ".##.#", "#..##", "#...#", "#...#", ".####"],
    "e": [".....", ".....", ".###.", "#...#", "#####", "#....", ".###."],
    "g": [".....", ".....", ".####", "#...#", "#...#", "#...#", ".####", "....#", ".###."],
    "h": ["#....", "#....", "#.##.", "##..#", "#...#", "#...#", "#...#"],
    "i": ["..#..", ".....", ".##..", "..#..", "..#..", "..#..", ".###."],
    "l": [".##..", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."],
    "m": [".....", ".....", "##.#.", "#.#.#", "#.#.#", "#...#", "#...#"],
    "n": [".....", ".....", "#.##.", "##..#", "#...#", "#...#", "#...#"],
    "o": [".....", ".....", ".###.", "#...#", "#...#", "#...#", ".###."],
    "p": [".....", ".....", "####.", "#...#", "#...#", "#...#", "####.", "#....", "#...."],
    "r": [".....", ".....", "#.##.", "##..#", "#....", "#....", "#...."],
    "s": [".....", ".....", ".####", "#....", ".###.", "....#", "####."],
    "t": [".#...", ".#...", "###..", ".#...", ".#...", ".#..#", "..##."],
    "u": [".....", ".....", "#...#", "#...#", "#...#", "#..##", ".##.#"],
    "w": [".....", ".....", "#...#", "#...#", "#.#.#", "#.#.#", ".#.#."],
    "x": [".....", ".....", "#...#", ".#.#.", "..#..", ".#.#.", "#...#"],
    "y": [".....", ".....", "#...#", "#...#", "#...#", "#...#", ".####", "....#", ".###."],
}


class Failure(Exception):
    pass


def die_size(path):
    """Die width and height in um from a DEF's header."""
    units = None
    try:
        with open(path) as stream:
            for line in stream:
                words = line.replace("(", " ").replace(")", " ").replace(";", " ").split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["DIEAREA"] and units:
                    values = [float(word) / units for word in words[1:]]
                    xs, ys = values[0::2], values[1::2]
                    if min(xs) != 0 or min(ys) != 0:
                        raise Failure(f"{path}: the die does not start at the origin")
                    return max(xs), max(ys)
                elif words[:1] == ["COMPONENTS"]:
                    break
    except (OSError, ValueError, IndexError) as error:
        raise Failure(f"{path}: {error}")
    raise Failure(f"{path}: no UNITS and DIEAREA before the components")


def read_drops(path, rail, supply, width, height):
    """Drop in mV at every pin of the rail, as (x, y, drop, instance)."""
    pins = []
    try:
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            header = next(rows, None)
            if header != HEADER:
                raise Failure(f"{path}: header {header}, expected {','.join(HEADER)}")
            for number, row in enumerate(rows, start=2):
                if len(row) != len(HEADER):
                    raise Failure(f"{path}:{number}: {len(row)} columns")
                instance, terminal, _, x, y, voltage = row
                if terminal != rail:
                    raise Failure(f"{path}:{number}: terminal {terminal} on the {rail} map")
                try:
                    x, y, voltage = float(x), float(y), float(voltage)
                except ValueError:
                    raise Failure(f"{path}:{number}: {','.join(row)} is not numeric")
                if not all(map(math.isfinite, (x, y, voltage))):
                    raise Failure(f"{path}:{number}: {','.join(row)} is not finite")
                if not (-0.01 <= x <= width + 0.01 and -0.01 <= y <= height + 0.01):
                    raise Failure(f"{path}:{number}: ({x}, {y}) lies off the die")
                drop = supply - voltage if rail == "VDD" else voltage
                pins.append((x, y, 1000.0 * drop, instance))
    except OSError as error:
        raise Failure(str(error))
    except (csv.Error, UnicodeDecodeError) as error:
        raise Failure(f"{path}: {error}")
    if not pins:
        raise Failure(f"{path}: no pins")
    return pins


def colour(fraction):
    fraction = min(1.0, max(0.0, fraction)) * (len(COLOURS) - 1)
    index = min(int(fraction), len(COLOURS) - 2)
    part = fraction - index
    low, high = COLOURS[index], COLOURS[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def scale_steps(low, high):
    """A round step and the scale's ends, with at most six steps."""
    for step in (0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 50, 100):
        bottom = math.floor(low / step) * step
        top = max(math.ceil(high / step - 1e-9) * step, bottom + step)
        if (top - bottom) / step <= 6.01:
            return step, bottom, top
    raise Failure(f"drops up to {high:.1f} mV are beyond the scale")


class Image:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = [[WHITE] * width for _ in range(height)]

    def set(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = rgb

    def rectangle(self, x1, y1, x2, y2, rgb):
        for x in range(x1, x2 + 1):
            self.set(x, y1, rgb)
            self.set(x, y2, rgb)
        for y in range(y1, y2 + 1):
            self.set(x1, y, rgb)
            self.set(x2, y, rgb)

    def ring(self, cx, cy, radius, rgb):
        for step in range(360):
            angle = math.radians(step)
            self.set(round(cx + radius * math.cos(angle)), round(cy + radius * math.sin(angle)), rgb)

    def text(self, x, y, string, rgb=BLACK, size=2):
        for character in string:
            for row, line in enumerate(GLYPHS[character]):
                for column, mark in enumerate(line):
                    if mark == "#":
                        for dy in range(size):
                            for dx in range(size):
                                self.set(x + column * size + dx, y + row * size + dy, rgb)
            x += 6 * size

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in self.pixels)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as stream:
            stream.write(b"\x89PNG\r\n\x1a\n")
            stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            stream.write(chunk(b"IEND", b""))


def text_width(string, size=2):
    return 6 * size * len(string) - size


def draw(pins, rail, width, height, bin_size, path):
    columns = max(1, round(width / bin_size))
    rows = max(1, round(height / bin_size))
    worst_bin = {}
    for x, y, drop, _ in pins:
        key = (min(columns - 1, int(x / width * columns)), min(rows - 1, int(y / height * rows)))
        if drop > worst_bin.get(key, -math.inf):
            worst_bin[key] = drop
    worst = max(pins, key=lambda pin: pin[2])
    step, bottom, top = scale_steps(min(0.0, min(pin[2] for pin in pins)), worst[2])

    # Map
    image = Image(WIDTH, HEIGHT)
    scale = min(480 / width, 244 / height)
    map_width, map_height = round(width * scale), round(height * scale)
    left, upper = 14, 32
    for py in range(map_height):
        row = rows - 1 - min(rows - 1, py * rows // map_height)
        for px in range(map_width):
            drop = worst_bin.get((min(columns - 1, px * columns // map_width), row))
            rgb = EMPTY if drop is None else colour((drop - bottom) / (top - bottom))
            image.set(left + px, upper + py, rgb)
    image.rectangle(left - 1, upper - 1, left + map_width, upper + map_height, BLACK)

    # Worst pin
    wx, wy = left + round(worst[0] * scale), upper + map_height - round(worst[1] * scale)
    image.ring(wx, wy, 7, BLACK)
    image.ring(wx, wy, 6, WHITE)
    image.ring(wx, wy, 5, BLACK)

    # Scale
    bar_left, bar_right = left + map_width + 16, left + map_width + 30
    for py in range(map_height):
        rgb = colour(1.0 - py / (map_height - 1))
        for px in range(bar_left, bar_right + 1):
            image.set(px, upper + py, rgb)
    image.rectangle(bar_left - 1, upper - 1, bar_right + 1, upper + map_height, BLACK)
    digits = 0 if step >= 1 else 1
    ticks = round((top - bottom) / step)
    for tick in range(ticks + 1):
        value = bottom + tick * step
        py = upper + map_height - 1 - round(tick / ticks * (map_height - 1))
        for px in range(bar_right + 2, bar_right + 6):
            image.set(px, py, BLACK)
        image.text(bar_right + 9, py - 7, f"{value:.{digits}f}")
    image.text(bar_right + 9, upper + map_height + 8, "mV")

    # Title and note
    image.text(left, 6, f"{rail} drop, worst {worst[2]:.1f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um")
    image.text(left, upper + map_height + 8, f"die {width:.1f} x {height:.1f} um, grey has no pin")
    image.write(path)

    print(f"DROP {rail} worst {worst[2]:.2f} mV at ({worst[0]:.3f}, {worst[1]:.3f}) um, {worst[3]}, "
          f"{len(pins)} pins in {len(worst_bin)} of {columns} x {rows} bins, wrote {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rail", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF whose DIEAREA gives the die")
    parser.add_argument("--supply", type=float, default=0.63, help="supply voltage in V")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("voltages", help="voltage CSV of the IR run")
    parser.add_argument("image", help="PNG to write")
    arguments = parser.parse_args()
    try:
        if arguments.rail not in RAILS:
            raise Failure(f"unknown rail {arguments.rail}, not one of {', '.join(RAILS)}")
        width, height = die_size(arguments.def_path)
        pins = read_drops(arguments.voltages, arguments.rail, arguments.supply, width, height)
        draw(pins, arguments.rail, width, height, arguments.bin, arguments.image)
    except Failure as failure:
        print(f"DROP FAIL: {failure}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
