#!/usr/bin/env python3
# bump_sources.py BUMPS.csv DEF [--nearest]
# The feed points of the bump table's pads on a layout, a line each: net, layer, x, y, strap width.
# --nearest feeds each pad's rail on its nearest strap instead, for a grid drawn for another plan.
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bumps  # noqa: E402

table, def_file = sys.argv[1:3]
nearest = sys.argv[3:] == ["--nearest"]
try:
    header, plan = bumps.read_table(table)
    die, straps = bumps.read_def(def_file)
    points = bumps.feed_points(plan, header["pad"], straps, nearest)
except bumps.TableError as error:
    sys.exit(f"bump_sources: {error}")
for net, found in points.items():
    for x, y, width, name in found:
        print(net, "M9", f"{x:.3f}", f"{y:.3f}", f"{width:.3f}")
