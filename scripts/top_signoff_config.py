# top_signoff_config.py BASE.toml DEF GDS SLICE_LEF SLICE_VIEWS SLICE_GDS SLICE_REPORT BUMPS.csv OUT.toml
# The top's sign-off configuration for a routed layout: its own files, the slice's routed views, and
# the bump table's pads as feed points on the M9 straps under them.
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bumps  # noqa: E402

base, def_file, gds, slice_lef, slice_views, slice_gds, slice_report, table, out = sys.argv[1:]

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

# points every 2 um along each own-rail M9 strap under each pad
try:
    header, plan = bumps.read_table(table)
    die, straps = bumps.read_def(def_file)
    points = bumps.feed_points(plan, header["pad"], straps)
except bumps.TableError as error:
    sys.exit(str(error))
sources = {net: [f'["M9", {x:.3f}, {y:.3f}]' for x, y, width, name in found] for net, found in points.items()}
print("bumps: " + ", ".join(f"{net} {sum(1 for bump in plan if bump['net'] == net)} bumps, {len(found)} points"
                            for net, found in sources.items()))

lines = ["", "[power.sources]"] + [f"{net} = [{', '.join(points)}]" for net, points in sources.items()]
text = text.rstrip("\n") + "\n" + "\n".join(lines) + "\n"

open(out, "w").write(text)
