#!/usr/bin/env python3
# bump_currents.py BUMPS.csv DEF IR_DIR POWER_MW SCALE
# Each bump's current, the current of the worst M8 to M9 via array under a pad and the worst V7 and
# V6 segments of the grid model, from the segment currents of an IR run (NET.current.csv, amperes)
# fed at the bump table's points, scaled to SCALE times its load. The feed points are the rail's highest nodes (lowest on VSS), so a bump's current
# is what its points' segments carry to other nodes. The bumps of a rail must add up to the rail's
# current within 2%.
import collections
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bumps  # noqa: E402

table, def_file, ir_dir, power_mw, scale = sys.argv[1:]
scale = float(scale)
supply = 0.7
header, plan = bumps.read_table(table)
die, straps = bumps.read_def(def_file)
_, m8 = bumps.read_def(def_file, "M8")
pad = header["pad"]
points = bumps.feed_points(plan, pad, straps)
expected = float(power_mw) * 1e-3 / supply


def inside(box, x, y):
    return box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6


failed = False
for net in ("VDD", "VSS"):
    path = os.path.join(ir_dir, f"{net}.current.csv")
    if not os.path.exists(path):
        sys.exit(f"bump_currents: FAIL, no {path}")
    rail = [bump for bump in plan if bump["net"] == net]
    # the pin box of each feed point: the strap's width, and half the points' step up and down
    boxes = collections.defaultdict(list)
    for x, y, width, name in points[net]:
        boxes[round(x, 3)].append((x - width / 2, y - bumps.STEP / 2, x + width / 2, y + bumps.STEP / 2, name))

    def owner(layer, x, y):
        if layer != "M9":
            return None
        for centre, found in boxes.items():
            if abs(x - centre) <= 1.0 + 1e-6:
                for box in found:
                    if inside(box, x, y):
                        return box[4]
        return None

    # each landing strap's segment under its pad, by the strap's x, for the via arrays
    segments = collections.defaultdict(list)
    for bump in rail:
        box = bumps.pad_box(bump, pad)
        for strap in bumps.landing(bump, pad, straps)[0]:
            segments[round((strap[0] + strap[2]) / 2, 3)].append((bump["name"], (strap[0], box[1], strap[2], box[3])))
    rows_of_m8 = sorted((box[1], box[3]) for box in m8.get(net, []))
    current = collections.Counter()
    arrays = collections.Counter()
    worst_cut = {}
    rows = 0
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            rows += 1
            if row[0] != row[3] and {row[0], row[3]} in ({"M6", "M7"}, {"M7", "M8"}):
                amperes = abs(float(row[6]))
                cut = "V6" if "M6" in (row[0], row[3]) else "V7"
                if amperes > worst_cut.get(cut, (0.0,))[0]:
                    worst_cut[cut] = (amperes, row[1], row[2])
            if row[0] != "M9" and row[3] != "M9":
                continue
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), \
                    float(row[5]), abs(float(row[6]))
            except (IndexError, ValueError):
                sys.exit(f"bump_currents: FAIL, unreadable line in {path}: {row}")
            ends = [owner(layer, x, y) for layer, x, y in ((layer0, x0, y0), (layer1, x1, y1))]
            if (ends[0] is None) != (ends[1] is None):
                current[ends[0] or ends[1]] += amperes
            if {layer0, layer1} != {"M8", "M9"}:
                continue
            x9, y9 = (x0, y0) if layer0 == "M9" else (x1, y1)
            for centre, found in segments.items():
                if abs(x9 - centre) > 1.0 + 1e-6:
                    continue
                for name, segment in found:
                    if inside(segment, x9, y9):
                        # one M8 strap's crossing with one M9 strap is one via array
                        level = next((low for low, high in rows_of_m8 if low - 0.5 <= y9 <= high + 0.5), None)
                        if level is None:
                            sys.exit(f"bump_currents: FAIL, a V8 cut at ({x9}, {y9}) on no {net} M8 strap")
                        arrays[(name, centre, level)] += amperes
    if rows == 0:
        sys.exit(f"bump_currents: FAIL, {path} holds no segment")
    total = sum(current.values())
    if abs(total - expected) > 0.02 * expected:
        print(f"bump_currents: {net} bumps carry {1e3 * total:.1f} mA, the load draws {1e3 * expected:.1f} mA")
        failed = True
    worst = max(rail, key=lambda bump: current[bump["name"]])
    via = max(arrays, key=arrays.get)
    print(f"{net}: {len(rail)} bumps, {1e3 * scale * total:.1f} mA in all at {scale:g} times the load; "
          f"worst {worst['name']} {1e3 * scale * current[worst['name']]:.2f} mA, "
          f"mean {1e3 * scale * total / len(rail):.2f} mA, least {1e3 * scale * min(current[b['name']] for b in rail):.2f} mA; "
          f"worst V8 array under a pad {1e3 * scale * arrays[via]:.2f} mA ({via[0]}, M9 strap at x {via[1]:.3f} um, "
          f"M8 strap from y {via[2]:.3f} um)")
    for cut in ("V7", "V6"):
        if cut not in worst_cut:
            sys.exit(f"bump_currents: FAIL, no {cut} segment in {path}")
        amperes, x, y = worst_cut[cut]
        print(f"{net}: worst {cut} segment of the model {1e3 * scale * amperes:.3f} mA at ({x}, {y}) um")
if failed:
    sys.exit("bump_currents: FAIL, the bumps do not add up to the load")
print("bump_currents: PASS")
