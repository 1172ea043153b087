# top_signoff_config.py BASE.toml DEF GDS SLICE_LEF SLICE_VIEWS SLICE_GDS SLICE_REPORT OUT.toml
# The top's sign-off configuration for a routed layout: its own files, the slice's routed views, and
# the supply bumps as feed points on the M9 straps.
import re
import sys

base, def_file, gds, slice_lef, slice_views, slice_gds, slice_report, out = sys.argv[1:]

# each rail's bumps 50 um apart in x and 25 um in y, on every M9 strap of the rail at three heights,
# each a 16 um pad over its own strap; where the two rails' straps stand closer than a pad, one row a
# rail at heights of their own
bump_plans = [
    {"VDD": [25.0, 50.0, 75.0], "VSS": [25.0, 50.0, 75.0]},
    {"VDD": [25.0], "VSS": [70.0]},
]
pad = 16.0
step = 2.0

text = open(base).read()

# the merged GDS holds every slice, so the layout checks take several times a block's time
text, count = re.subn(r'^(design = .*)$', r'\1\npatience = 3', text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{base}: no design line")
text, count = re.subn(r'^def = .*$', f'def = "{def_file}"\ngds = "{gds}"', text, flags=re.M)
if count != 1:
    sys.exit(f"{base}: no def under [files]")

slice_entry = (
    '[[macro]]\nname = "ccl_slice"\n'
    f'lef = "{slice_lef}"\ngds = "{slice_gds}"\n'
    f'lib = {{ slow = "{slice_views}/ccl_slice_SS.lib", typical = "{slice_views}/ccl_slice_TT.lib", '
    f'fast = "{slice_views}/ccl_slice_FF.lib" }}\nreport = "{slice_report}"\n'
)
text, count = re.subn(r'\[\[macro\]\]\nname = "ccl_slice"\n(?:[a-z]+ = .*\n)+', slice_entry, text)
if count != 1:
    sys.exit(f"{base}: no [[macro]] entry of ccl_slice")

# M9 straps of each supply net, from the DEF's special nets
straps = {}
net = None
for line in open(def_file):
    words = line.split()
    if words[:1] == ["-"] and len(words) > 1:
        net = words[1]
    elif words[:1] == ["END"] and words[1:2] == ["SPECIALNETS"]:
        break
    match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \d+ (\d+) \)", line)
    if match and net in bump_plans[0]:
        width, x, y0, y1 = (int(value) / 1000 for value in match.groups())
        straps.setdefault(net, []).append((x, y0, y1))


def bump_sources(rows_of):
    pads = []
    sources = {}
    for net, rows in rows_of.items():
        points = []
        for x, y0, y1 in sorted(straps.get(net, [])):
            for row in rows:
                if any(other != net and abs(x - x_other) < pad and abs(row - y_other) < pad
                       for other, x_other, y_other in pads):
                    return None
                pads.append((net, x, row))
                low, high = max(row - pad / 2, y0), min(row + pad / 2, y1)
                if high - low < pad / 2:
                    sys.exit(f"{def_file}: the {net} strap at x {x} um does not reach the bump row at {row} um")
                y = low
                while y <= high + 1e-6:
                    points.append(f'["M9", {x:.3f}, {y:.3f}]')
                    y += step
        if not points:
            sys.exit(f"{def_file}: no M9 strap of {net}")
        sources[net] = points
    return sources


for rows_of in bump_plans:
    sources = bump_sources(rows_of)
    if sources:
        break
else:
    sys.exit(f"{def_file}: the bumps of the two rails overlap in every plan")
print("bump rows: " + ", ".join(f"{net} at y {', '.join(f'{row:g}' for row in rows)} um" for net, rows in rows_of.items()))

lines = ["", "[power.sources]"] + [f"{net} = [{', '.join(points)}]" for net, points in sources.items()]
text = text.rstrip("\n") + "\n" + "\n".join(lines) + "\n"

open(out, "w").write(text)
