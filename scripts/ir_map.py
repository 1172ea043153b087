#!/usr/bin/env python3
# ir_map.py MAP_DIR BUMPS.csv OUT.png
# Drop maps of the top's supply layers as one PNG, a strip a net and layer from the top: VDD on M9,
# M8, M7 and M1, then VSS on the same. Black is no drop and white the worst of all strips, through
# blue, red and yellow, on one scale for every strip; pads are outlined in cyan (VDD) and green (VSS).
# Each strip is titled with its layer, rail and worst drop, with the scale in mV beside it. Prints
# each strip's worst.
import os
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bumps  # noqa: E402

folder, table, out = sys.argv[1:]
scale = 1.5
gap = 6
title_height = 22
footer_height = 24
background = (24, 24, 24)
white = (255, 255, 255)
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


# 5 by 7 glyphs, a row a hex pair from the top, the high bit leftmost
GLYPHS = {
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C", "A": "0E11111F111111", "B": "1E11111E11111E",
    "C": "0E11101010110E", "D": "1C12111111121C", "E": "1F10101E10101F", "F": "1F10101E101010",
    "G": "0E11101711110F", "H": "1111111F111111", "I": "0E04040404040E", "J": "0702020202120C",
    "K": "11121418141211", "L": "1010101010101F", "M": "111B1515111111", "N": "11111915131111",
    "O": "0E11111111110E", "P": "1E11111E101010", "Q": "0E11111115120D", "R": "1E11111E141211",
    "S": "0F10100E01011E", "T": "1F040404040404", "U": "1111111111110E", "V": "11111111110A04",
    "W": "1111111515150A", "X": "11110A040A1111", "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "000F11110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "0200060202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "00001E111E1010",
    "q": "00000D130F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "000011110F010E", "z": "00001F0204081F", ".": "00000000000C0C", ",": "000000000C0408",
    "%": "18190204081303", "-": "0000001F000000", "(": "02040808080402", ")": "08040202020408",
    "/": "00010204081000", ":": "000C0C000C0C00", " ": "00000000000000",
}


def text(pixels, x, y, words, rgb, size=2):
    for character in words:
        rows = GLYPHS.get(character, GLYPHS[" "])
        for row in range(7):
            bits = int(rows[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    for dy in range(size):
                        line = pixels[y + row * size + dy]
                        for dx in range(size):
                            if 0 <= x + column * size + dx < len(line):
                                line[x + column * size + dx] = rgb
        x += 6 * size
    return x


strip_width = int(round(header["width"] * scale))
strip_height = int(round(header["height"] * scale))
pad_colours = {"VDD": (0, 230, 255), "VSS": (60, 255, 60)}

# the scale beside each strip: a bar from no drop at its foot to the worst at its head
ticks = [(share, f"{worst * share:.2f}") for share in (0.0, 0.25, 0.5, 0.75, 1.0)]
bar_left = strip_width + 12
bar_width = 14
width = bar_left + bar_width + 8 + 12 * max(len(label) for _, label in ticks) + 8
panel_height = title_height + strip_height
height = len(maps) * panel_height + len(maps) * gap + footer_height
pixels = [[background] * width for _ in range(height)]
for index, (net, layer, cells) in enumerate(maps):
    top_row = index * (panel_height + gap)
    base = top_row + title_height
    for row in range(base, base + strip_height):
        pixels[row][:strip_width] = [(128, 128, 128)] * strip_width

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
        rgb = pad_colours.get(bump["net"], white)
        steps = int((right - left) * scale) + 1
        for step in range(steps):
            x = left + step / scale
            put(x, bottom, rgb)
            put(x, top, rgb)
            y = bottom + step / scale
            put(left, y, rgb)
            put(right, y, rgb)

    strip_worst = max(value for *_, value in cells)
    end = text(pixels, 4, top_row + 4, f"{net} rail, {layer}", pad_colours.get(net, white))
    text(pixels, end + 24, top_row + 4, f"worst drop {strip_worst:.2f} mV", white)
    text(pixels, bar_left, top_row + 4, "mV", white)
    for row in range(strip_height):
        rgb = colour(worst * (strip_height - 1 - row) / (strip_height - 1))
        pixels[base + row][bar_left:bar_left + bar_width] = [rgb] * bar_width
    for share, label in ticks:
        row = base + round((1 - share) * (strip_height - 1))
        pixels[row][bar_left + bar_width:bar_left + bar_width + 4] = [white] * 4
        label_row = min(max(row - 7, base), base + strip_height - 14)
        text(pixels, bar_left + bar_width + 8, label_row, label, white)
    print(f"{net} {layer}: worst {strip_worst:.2f} mV")

end = text(pixels, 4, height - footer_height + 5, "pads:", white)
end = text(pixels, end + 12, height - footer_height + 5, "VDD", pad_colours["VDD"])
end = text(pixels, end + 12, height - footer_height + 5, "VSS", pad_colours["VSS"])
end = text(pixels, end + 36, height - footer_height + 5, "grey: not in the map", (128, 128, 128))
text(pixels, end + 36, height - footer_height + 5, f"one scale for all strips, white is {worst:.2f} mV", white)

raw = b"".join(b"\x00" + bytes(value for rgb in line for value in rgb) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"{out}: white is {worst:.2f} mV")
