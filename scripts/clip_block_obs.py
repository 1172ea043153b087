# clip_block_obs.py IN.lef PLACED.lef OUT.lef LAYER...: a copy of a block's LEF with the obstructions of
# the layers held to its outline; refused when its pins differ from those of PLACED.lef, the LEF that
# the parent was placed with
import re
import sys

source, placed, target, *layers = sys.argv[1:]
text = open(source).read()


def pins(lef):
    shapes = {}
    name = None
    for line in lef.split("\n"):
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
            shapes[name] = []
        elif name and words[:2] == ["END", name]:
            name = None
        elif name and words[:1] in (["LAYER"], ["RECT"]):
            shapes[name].append(" ".join(words))
    return shapes


ours, theirs = pins(text), pins(open(placed).read())
moved = sorted(name for name in set(ours) | set(theirs) if ours.get(name) != theirs.get(name))
if moved:
    sys.exit(f"{source}: {len(moved)} pins differ from {placed} ({', '.join(moved[:5])}): place the parent again")

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit(f"{source}: no SIZE")
width, height = float(size.group(1)), float(size.group(2))

lines = text.split("\n")
in_obs = False
layer = None
clipped = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["OBS"]:
        in_obs = True
    elif in_obs and words[:1] == ["END"]:
        in_obs = False
    elif in_obs and words[:1] == ["LAYER"]:
        layer = words[1]
    elif in_obs and words[:1] == ["RECT"] and layer in layers:
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        box = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
        if box != (x0, y0, x1, y1):
            indent = line[: len(line) - len(line.lstrip())]
            lines[number] = indent + "RECT  " + " ".join(f"{value:g}" for value in box) + " ;"
            clipped += 1

if not clipped:
    sys.exit(f"{source}: no obstruction of {' '.join(layers)} reaches past the outline")
open(target, "w").write("\n".join(lines))
print(f"{target}: {clipped} obstructions held to {width:g} x {height:g}")
