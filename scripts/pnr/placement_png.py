#!/usr/bin/env python3
# Placement picture from a routed nextpnr netlist
import argparse
import re
import struct
import sys
import zlib

from units import UNITS, attribute, load_cells, tile_of

COLOURS = {
    "gridder lanes": (220, 60, 60),
    "scheduler and readout": (240, 150, 150),
    "FFT": (60, 120, 230),
    "ingest": (60, 180, 90),
    "SDRAM": (230, 160, 40),
    "Ethernet": (150, 80, 200),
    "core glue": (120, 120, 120),
    "unattributed": (200, 200, 200),
}
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# 5 x 7 glyphs for the legend, one string of five bits per row
FONT = {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    " ": "00000 00000 00000 00000 00000 00000 00000", "%": "11000 11001 00010 00100 01000 10011 00011",
    ".": "00000 00000 00000 00000 00000 01100 01100", "-": "00000 00000 00000 11111 00000 00000 00000",
}


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(bytes(BACKGROUND) * (width * height))

    def box(self, left, top, width, height, colour):
        width = min(width, self.width - left)
        for y in range(top, min(top + height, self.height)):
            start = (y * self.width + left) * 3
            self.pixels[start:start + 3 * width] = bytes(colour) * width

    def text(self, left, top, string, scale=2):
        for index, char in enumerate(string.upper()):
            rows = FONT.get(char, FONT[" "]).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(left + (index * 6 + column) * scale, top + row * scale, scale, scale, INK)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                       for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def load_regions(path):
    # Run only the part of the floorplan script above its first top-level use of ctx
    with open(path) as handle:
        source = handle.read()
    first_use = re.search(r"^[^#\s].*\bctx\b", source, re.MULTILINE)
    namespace = {}
    exec(source[:first_use.start() if first_use else len(source)], namespace)
    return namespace["REGIONS"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed.json written by nextpnr")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile")
    parser.add_argument("--regions", help="floorplan script whose REGIONS are outlined")
    args = parser.parse_args()

    # Read the placement and attribute cells to units
    print(f"placement_png: reading {args.netlist}")
    cells = load_cells(args.netlist)
    units, _, _ = attribute(cells)
    tiles = {}
    for name, cell in cells.items():
        tile = tile_of(cell)
        if tile is None or cell["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
            continue
        counts = tiles.setdefault(tile, {})
        counts[units[name]] = counts.get(units[name], 0) + 1
    if not tiles:
        print("placement_png: no placed logic cells found")
        return 1

    # Draw each tile in the colour of the unit with most cells there
    columns = 1 + max(x for x, _ in tiles)
    rows = 1 + max(y for _, y in tiles)
    legend_width = 345
    canvas = Canvas(columns * args.scale + legend_width, max(rows * args.scale, 30 * len(COLOURS) + 20))
    totals = {}
    for (x, y), counts in tiles.items():
        unit = max(sorted(counts), key=counts.get)
        canvas.box(x * args.scale, y * args.scale, args.scale, args.scale, COLOURS[unit])
        for key, count in counts.items():
            totals[key] = totals.get(key, 0) + count

    # Outline the floorplan regions
    if args.regions:
        for x0, y0, x1, y1 in load_regions(args.regions).values():
            left, top = x0 * args.scale, y0 * args.scale
            width, height = (x1 - x0 + 1) * args.scale, (y1 - y0 + 1) * args.scale
            for edge in ((left, top, width, 1), (left, top + height - 1, width, 1),
                         (left, top, 1, height), (left + width - 1, top, 1, height)):
                canvas.box(*edge, INK)

    # Draw the legend with each unit's share of the placed cells
    left = columns * args.scale + 12
    placed = sum(totals.values())
    for index, unit in enumerate(UNITS + ["unattributed"]):
        top = 10 + 30 * index
        canvas.box(left, top, 18, 18, COLOURS[unit])
        canvas.text(left + 26, top + 2, f"{unit} {100.0 * totals.get(unit, 0) / placed:.0f}%")
    canvas.write(args.output)
    print(f"placement_png: {placed} cells in {len(tiles)} tiles, {canvas.width} x {canvas.height} pixels, "
          f"written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
