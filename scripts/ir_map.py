#!/usr/bin/env python3
# ==============================================================================
# ir_map.py : drop maps of both rails as one PNG
# ==============================================================================

import argparse
import csv
import struct
import sys
import zlib

SCALE = 3
MARGIN = 12
BAR = 16
TOP = 40
LINE = 14

BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
EMPTY = (235, 235, 235)

# 3 x 5 glyphs, one string of three bits a row
GLYPHS = {
    "0": "111 101 101 101 111", "1": "010 110 010 010 111", "2": "111 001 111 100 111",
    "3": "111 001 111 001 111", "4": "101 101 111 001 001", "5": "111 100 111 001 111",
    "6": "111 100 111 101 111", "7": "111 001 010 010 010", "8": "111 101 111 101 111",
    "9": "111 101 111 001 111", ".": "000 000 000 000 010", " ": "000 000 000 000 000",
    "%": "101 001 010 100 101", "-": "000 000 111 000 000", "V": "101 101 101 101 010",
    "D": "110 101 101 101 110", "S": "111 100 111 001 111", "m": "000 000 111 111 101",
    "x": "000 101 010 101 000", "A": "010 101 111 101 101", "N": "101 111 111 111 101",
    "C": "111 100 100 100 111", "F": "111 100 110 100 100", "H": "101 101 111 101 101",
    "I": "111 010 010 010 111", "T": "111 010 010 010 010", "U": "101 101 101 101 111",
    "O": "111 101 101 101 111", "R": "110 101 110 101 101", "W": "101 101 111 111 101",
    "K": "101 101 110 101 101", "L": "100 100 100 100 111", "P": "111 101 111 100 100",
    "E": "111 100 111 100 111", "G": "111 100 101 101 111", "B": "110 101 110 101 110",
    "M": "101 111 111 101 101", "Y": "101 101 010 010 010", ",": "000 000 000 010 100",
    "J": "001 001 001 101 111", "Q": "111 101 101 110 011", "X": "101 101 010 101 101",
    "Z": "111 001 010 100 111", "(": "010 100 100 100 010", ")": "010 001 001 001 010",
    ":": "000 010 000 010 000", "/": "001 001 010 100 100", "_": "000 000 000 000 111",
    "=": "000 111 000 111 000", "+": "000 010 111 010 000", "'": "010 010 000 000 000",
    "#": "101 111 101 111 101",
}


def color(value):
    """Blue through green and yellow to red for 0 to 1"""
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 90)), (0.7, (240, 210, 40)), (1.0, (210, 30, 30))]
    value = min(max(value, 0.0), 1.0)
    for (x0, c0), (x1, c1) in zip(stops, stops[1:]):
        if value <= x1:
            t = (value - x0) / (x1 - x0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def read_drops(path, supply):
    """Pins of one rail as (x, y, drop); an empty file or a line without a voltage ends the run"""
    drops = []
    with open(path) as file:
        rows = csv.reader(file)
        header = next(rows, None)
        if not header or header[-1].strip() != "Voltage":
            sys.exit(f"{path}: no voltage header")
        for row in rows:
            try:
                volts = float(row[-1])
                x, y = float(row[3]), float(row[4])
            except (ValueError, IndexError):
                sys.exit(f"{path}: unparsed line {','.join(row)}")
            drop = supply - volts if "VDD" in path else volts
            drops.append((x, y, drop))
    if not drops:
        sys.exit(f"{path}: no pins")
    return drops


def read_bumps(path):
    bumps = []
    with open(path) as file:
        for row in csv.reader(file):
            if row:
                bumps.append((float(row[0]), float(row[1]), float(row[2])))
    return bumps


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            i = (y * self.width + x) * 3
            self.pixels[i:i + 3] = bytes(rgb)

    def box(self, x, y, w, h, rgb):
        for yy in range(y, y + h):
            for xx in range(x, x + w):
                self.put(xx, yy, rgb)

    def outline(self, x, y, w, h, rgb):
        self.box(x, y, w, 1, rgb)
        self.box(x, y + h - 1, w, 1, rgb)
        self.box(x, y, 1, h, rgb)
        self.box(x + w - 1, y, 1, h, rgb)

    def marker(self, x, y):
        """Cross hair with an open centre, white under black so it shows on every colour"""
        for rgb, width in ((WHITE, 3), (BLACK, 1)):
            half = width // 2
            self.box(x - 14, y - half, 9, width, rgb)
            self.box(x + 6, y - half, 9, width, rgb)
            self.box(x - half, y - 14, width, 9, rgb)
            self.box(x - half, y + 6, width, 9, rgb)
        self.outline(x - 5, y - 5, 11, 11, BLACK)

    def text(self, x, y, words, size=2):
        """Capitals only, but for the m of mV and the x of a factor"""
        for index, char in enumerate(words):
            if (char == "m" and words[index + 1:index + 2] == "V") or \
               (char == "x" and index > 0 and words[index - 1].isdigit()):
                glyph = GLYPHS[char]
            else:
                glyph = GLYPHS.get(char.upper(), GLYPHS[" "])
            for row, bits in enumerate(glyph.split()):
                for col, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + col * size, y + row * size, size, size, BLACK)
            x += 4 * size

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                       for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n")
            file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with voltage_VDD.csv and voltage_VSS.csv")
    parser.add_argument("--title", required=True)
    parser.add_argument("--label", required=True, help="the run that made the map, printed below it")
    parser.add_argument("--bumps", help="folder with bumps_VDD.csv and bumps_VSS.csv, drawn as outlines")
    parser.add_argument("--supply", type=float, default=0.70)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rails = {net: read_drops(f"{args.dir}/voltage_{net}.csv", args.supply) for net in ("VDD", "VSS")}
    width_um = max(x for drops in rails.values() for x, _, _ in drops) + 1
    height_um = max(y for drops in rails.values() for _, y, _ in drops) + 1
    worst = max(d for drops in rails.values() for _, _, d in drops)
    full = worst if worst > 0 else 1.0

    map_w = int(width_um * SCALE)
    map_h = int(height_um * SCALE)
    canvas = Canvas(2 * map_w + 3 * MARGIN + BAR + 72, TOP + map_h + 3 * LINE + MARGIN)
    canvas.text(MARGIN, 6, args.title)

    # Each pixel of a rail takes the largest drop among the pins in it, and is
    # drawn 3 pixels wide
    for index, (net, drops) in enumerate(rails.items()):
        left = MARGIN + index * (map_w + MARGIN)
        worst_here = {}
        for x, y, drop in drops:
            key = (int(x * SCALE), int((height_um - y) * SCALE))
            worst_here[key] = max(drop, worst_here.get(key, 0.0))
        canvas.box(left, TOP, map_w, map_h, EMPTY)
        # Larger drops are drawn last, so that no neighbour covers them
        for (x, y), drop in sorted(worst_here.items(), key=lambda item: item[1]):
            canvas.box(left + x - 1, TOP + y - 1, 3, 3, color(drop / full))

        # Bump pads, cut at the map's edge
        if args.bumps:
            for x, y, pad in read_bumps(f"{args.bumps}/bumps_{net}.csv"):
                x0 = max(left + int((x - pad / 2) * SCALE), left)
                y0 = max(TOP + int((height_um - y - pad / 2) * SCALE), TOP)
                x1 = min(left + int((x + pad / 2) * SCALE), left + map_w - 1)
                y1 = min(TOP + int((height_um - y + pad / 2) * SCALE), TOP + map_h - 1)
                canvas.outline(x0, y0, x1 - x0 + 1, y1 - y0 + 1, BLACK)

        x, y, rail_worst = max(drops, key=lambda pin: pin[2])
        canvas.marker(left + int(x * SCALE), TOP + int((height_um - y) * SCALE))
        canvas.text(left, TOP + map_h + 6,
                    f"{net} worst {rail_worst * 1e3:.2f} mV, {100 * rail_worst / args.supply:.2f}% "
                    f"at ({x:.1f}, {y:.1f}) um")

    # Colour bar from no drop to the worst of both rails
    bar_left = 2 * map_w + 3 * MARGIN
    for y in range(map_h):
        canvas.box(bar_left, TOP + y, BAR, 1, color(1.0 - y / max(map_h - 1, 1)))
    canvas.text(bar_left + BAR + 4, TOP, f"{full * 1e3:.2f}")
    canvas.text(bar_left + BAR + 4, TOP + map_h // 2 - 5, f"{full * 0.5e3:.2f}")
    canvas.text(bar_left + BAR + 4, TOP + map_h - 10, "0")
    canvas.text(bar_left, TOP + map_h + 6, "mV")

    canvas.text(MARGIN, TOP + map_h + 6 + LINE + 4, args.label)
    canvas.write(args.out)
    print(f"map: {args.out}, worst {worst * 1e3:.2f} mV, {100 * worst / args.supply:.2f}% of supply")


if __name__ == "__main__":
    main()
