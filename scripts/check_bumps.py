#!/usr/bin/env python3
# check_bumps.py BUMPS.csv DEF [SETUP.tcl]
# Holds the bump table to the plan's pitch and to the layout it is used with: every two bumps at
# least a pitch apart, whatever their rails; each pad inside the die and over M9 of its own rail
# only, on straps that cross the whole pad and cover at least half of it, and supply pins of its rail
# there that cover as much; a bump on each rail; the
# table's die that of the DEF; and, with the top's setup, the table that scripts/bump_plan.py writes.
import math
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bumps  # noqa: E402

COVER = 0.5
RAILS = ("VDD", "VSS")

table, def_file, *rest = sys.argv[1:]
faults = []
try:
    header, plan = bumps.read_table(table)
    die, straps = bumps.read_def(def_file)
    pins = bumps.read_pins(def_file)
except (bumps.TableError, OSError) as error:
    sys.exit(f"check_bumps: FAIL, {error}")
pitch, pad = header["pitch"], header["pad"]

# the table against the layout
if abs(die[2] - die[0] - header["width"]) > 1e-3 or abs(die[3] - die[1] - header["height"]) > 1e-3:
    faults.append(f"the table's die {header['width']:.3f} x {header['height']:.3f} um is not the layout's "
                  f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
for rail in RAILS:
    if not any(bump["net"] == rail for bump in plan):
        faults.append(f"{rail} has no bump")
    if rail not in straps:
        faults.append(f"the layout has no M9 of {rail}")
for bump in plan:
    if bump["net"] not in RAILS:
        faults.append(f"{bump['name']} is on {bump['net']}, not a supply rail")

# pitch, whatever the rails
for index, first in enumerate(plan):
    for second in plan[index + 1:]:
        distance = math.hypot(first["x"] - second["x"], first["y"] - second["y"])
        if distance < pitch - 1e-6:
            faults.append(f"{first['name']} and {second['name']} are {distance:.3f} um apart, under the {pitch:g} um pitch")

# landings
for bump in plan:
    box = bumps.pad_box(bump, pad)
    if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
        faults.append(f"the pad of {bump['name']} reaches outside the die")
    own, foreign = bumps.landing(bump, pad, straps)
    for net, strap in foreign:
        faults.append(f"M9 of {net} at x {strap[0]:.3f} to {strap[2]:.3f} um lies under the pad of {bump['name']}")
    covered = sum(bumps.overlap(box, strap)[0] for strap in own) / pad
    if not own:
        faults.append(f"{bump['name']} lands on no {bump['net']} strap that crosses its pad")
    elif covered < COVER:
        faults.append(f"the {bump['net']} straps under {bump['name']} cover {100 * covered:.0f}% of its pad's width, "
                      f"under {100 * COVER:.0f}%")
    pinned = sum(bumps.overlap(box, pin)[0] for pin in pins.get(bump["net"], []) if min(bumps.overlap(box, pin)) > 1e-3)
    if pinned < COVER * pad:
        faults.append(f"the {bump['net']} pins on M9 under {bump['name']} cover {100 * pinned / pad:.0f}% of its pad's width, "
                      f"under {100 * COVER:.0f}%")

# the table as its generator writes it
if rest:
    with tempfile.TemporaryDirectory() as folder:
        fresh = os.path.join(folder, "bumps.csv")
        run = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "bump_plan.py"),
                              rest[0], fresh], capture_output=True, text=True)
        if run.returncode != 0:
            faults.append(f"scripts/bump_plan.py failed: {run.stderr.strip()}")
        elif open(fresh).read() != open(table).read():
            faults.append(f"{table} is not what scripts/bump_plan.py writes from {rest[0]}")

counts = {rail: sum(1 for bump in plan if bump["net"] == rail) for rail in RAILS}
if faults:
    for fault in faults:
        print(f"check_bumps: {fault}")
    sys.exit(f"check_bumps: FAIL, {len(faults)} faults in {table} against {def_file}")
print(f"check_bumps: PASS, {len(plan)} bumps ({counts['VDD']} VDD, {counts['VSS']} VSS) at least {pitch:g} um apart, "
      f"each {pad:g} um pad over its own rail's M9 on {def_file}")
