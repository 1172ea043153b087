#!/usr/bin/env python3
# congestion_map.py HEATMAP.csv DEF LEF... OUT.png
# The global route's congestion by gcell as a PNG, with the macros outlined: blue under 50% of the
# tracks, then green, yellow and red at 100% and over. Prints the share of the die above 90% and 100%.
import re
import struct
import sys
import zlib

heatmap, def_file, *lefs, out = sys.argv[1:]
scale = 10

cells = []
with open(heatmap) as source:
    header = source.readline().strip()
    if header != "x0,y0,x1,y1,value (%)":
        sys.exit(f"{heatmap}: unexpected header {header!r}")
    for number, line in enumerate(source, 2):
        fields = line.strip().split(",")
        if len(fields) != 5:
            sys.exit(f"{heatmap}:{number}: {len(fields)} fields, not 5")
        cells.append(tuple(float(field) for field in fields))
if not cells:
    sys.exit(f"{heatmap}: no gcells")

sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
macros = []
for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x) / units, int(y) / units, width, height))

width = int(round((die[2] - die[0]) * scale))
height = int(round((die[3] - die[1]) * scale))
pixels = [[(0, 0, 0)] * width for _ in range(height)]


def colour(value):
    stops = [(0, (20, 40, 160)), (50, (40, 170, 60)), (80, (230, 220, 40)), (100, (220, 30, 30))]
    if value >= 100:
        return stops[-1][1]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


area = over_90 = over_100 = 0.0
for x0, y0, x1, y1, value in cells:
    cell_area = (x1 - x0) * (y1 - y0)
    area += cell_area
    over_90 += cell_area if value > 90 else 0
    over_100 += cell_area if value > 100 else 0
    rgb = colour(value)
    for row in range(int(y0 * scale), min(height, int(y1 * scale))):
        line = pixels[height - 1 - row]
        for column in range(int(x0 * scale), min(width, int(x1 * scale))):
            line[column] = rgb

for x, y, macro_width, macro_height in macros:
    left, right = int(x * scale), min(width - 1, int((x + macro_width) * scale))
    bottom, top = int(y * scale), min(height - 1, int((y + macro_height) * scale))
    for column in range(left, right + 1):
        pixels[height - 1 - bottom][column] = pixels[height - 1 - top][column] = (255, 255, 255)
    for row in range(bottom, top + 1):
        pixels[height - 1 - row][left] = pixels[height - 1 - row][right] = (255, 255, 255)

raw = b"".join(b"\x00" + bytes(value for rgb in line for value in rgb) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"congestion map: {len(cells)} gcells, {len(macros)} macros, "
      f"{100 * over_90 / area:.1f}% of the die over 90%, {100 * over_100 / area:.1f}% over 100%")
