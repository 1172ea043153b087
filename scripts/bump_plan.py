#!/usr/bin/env python3
"""Write the top's bump table from the plan's numbers: python3 scripts/bump_plan.py SETUP.tcl OUT.csv"""
import re
import sys

setup, out = sys.argv[1:]

# the plan
pitch = 50.0
pad = 25.0
first_rail = "VDD"
site = (0.054, 0.27)

# die from the top's outline in sites and rows
text = open(setup).read()
sizes = {}
for name in ("core_sites", "core_rows"):
    match = re.search(rf"^set {name} (\d+)$", text, re.M)
    if not match:
        sys.exit(f"{setup}: no {name}")
    sizes[name] = int(match.group(1))
width = round(sizes["core_sites"] * site[0], 3)
height = round(sizes["core_rows"] * site[1], 3)

# as many columns and rows as keep each pad inside the die, the array centred on it
columns = int((width - pad) // pitch) + 1
rows = int((height - pad) // pitch) + 1
x0 = round((width - (columns - 1) * pitch) / 2, 3)
y0 = round((height - (rows - 1) * pitch) / 2, 3)
other = {"VDD": "VSS", "VSS": "VDD"}

lines = [
    f"# ccl_top supply bumps, written by scripts/bump_plan.py from the top's outline ({sizes['core_sites']} sites by",
    f"# {sizes['core_rows']} rows, {width:.3f} x {height:.3f} um). A {columns} by {rows} array at a {pitch:g} um pitch in both",
    f"# directions, centred on the die (first centre at {x0:.3f}, {y0:.3f} um), columns alternating {first_rail} and",
    f"# {other[first_rail]} from the west edge. Centres in um from the block's origin, pads {pad:g} um square.",
    f"# die {width:.3f} {height:.3f} pitch {pitch:g} pad {pad:g}",
    "bump,net,column,row,x,y",
]
for column in range(columns):
    net = first_rail if column % 2 == 0 else other[first_rail]
    for row in range(rows):
        x = x0 + column * pitch
        y = y0 + row * pitch
        lines.append(f"{net}_{column}_{row},{net},{column},{row},{x:.3f},{y:.3f}")
open(out, "w").write("\n".join(lines) + "\n")
print(f"{out}: {columns * rows} bumps, {columns} columns by {rows} rows from ({x0:.3f}, {y0:.3f}) um")
