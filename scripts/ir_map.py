#!/usr/bin/env python3
# ir_map.py MAP_DIR BUMPS.csv OUT.png
# Drop maps of the top's supply layers as one PNG, a strip a net and layer from the top: VDD on M9,
# M8, M7 and M1, then VSS on the same. Black is no drop and white the worst of all strips, through
# blue, red and yellow; pads are outlined in cyan (VDD) and green (VSS). Prints each strip's worst.
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bumps  # noqa: E402

folder, table, out = sys.argv[1:]
scale = 1.5
gap = 6
nets = ["VDD", "VSS"]
layers = ["M9", "M8", "M7", "M1"]
header, plan = bumps.read_table(table)


def read_map(path):
    cells = []
    with open(path) as source:
        first = source.readline().strip()
        if first != "x0,y0,x1,y1,value (mV)":
            sys.exit(f"{path}: unexpected header {first!r}")
        for number, line in enumerate(source, 2):
            fields = line.strip().split(",")
            if len(fields) != 5:
                sys.exit(f"{path}:{number}: {len(fields)} fields, not 5")
            cells.append(tuple(float(field) for field in fields))
    if not cells:
        sys.exit(f"{path}: no cells")
    return cells


maps = [(net, layer, read_map(os.path.join(folder, f"{net}_{layer}.csv"))) for net in nets for layer in layers]
worst = max(value for _, _, cells in maps for *_, value in cells)
if worst <= 0:
    sys.exit(f"{folder}: no drop in any map")


def colour(value):
    stops = [(0.0, (0, 0, 0)), (0.35, (40, 60, 200)), (0.65, (210, 40, 40)), (0.9, (250, 220, 40)), (1.0, (255, 255, 255))]
    share = min(1.0, max(0.0, value / worst))
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


strip_width = int(round(header["width"] * scale))
strip_height = int(round(header["height"] * scale))
height = len(maps) * strip_height + (len(maps) - 1) * gap
pixels = [[(128, 128, 128)] * strip_width for _ in range(height)]
for index, (net, layer, cells) in enumerate(maps):
    base = index * (strip_height + gap)

    def put(x, y, rgb):
        column, row = int(x * scale), int(y * scale)
        if 0 <= column < strip_width and 0 <= row < strip_height:
            pixels[base + strip_height - 1 - row][column] = rgb

    for x0, y0, x1, y1, value in cells:
        rgb = colour(value)
        for row in range(int(y0 * scale), min(strip_height, int(y1 * scale))):
            line = pixels[base + strip_height - 1 - row]
            for column in range(int(x0 * scale), min(strip_width, int(x1 * scale))):
                line[column] = rgb
    for bump in plan:
        left, bottom, right, top = bumps.pad_box(bump, header["pad"])
        rgb = (0, 230, 255) if bump["net"] == "VDD" else (60, 255, 60)
        steps = int((right - left) * scale) + 1
        for step in range(steps):
            x = left + step / scale
            put(x, bottom, rgb)
            put(x, top, rgb)
            y = bottom + step / scale
            put(left, y, rgb)
            put(right, y, rgb)
    print(f"{net} {layer}: worst {max(value for *_, value in cells):.2f} mV")

raw = b"".join(b"\x00" + bytes(value for rgb in line for value in rgb) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", strip_width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"{out}: white is {worst:.2f} mV")
