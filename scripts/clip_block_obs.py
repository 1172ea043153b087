# clip_block_obs.py IN.lef OUT.lef LAYER...: a copy with the obstructions of the layers held to the outline
import re
import sys

source, target, *layers = sys.argv[1:]
text = open(source).read()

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
