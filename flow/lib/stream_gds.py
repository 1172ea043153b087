import fnmatch
import os
import sys

import klayout.db as db

# inputs come from klayout -rd; "def" is a Python keyword, so it is read from the globals
def_file = globals()["def"]
lef_files = [os.path.abspath(name) for name in lefs.split()]
layout_files = [os.path.abspath(name) for name in layouts.split()]
empty_patterns = empty.split()

# the technology's own LEF list counts from the DEF's folder and drops the vias elsewhere, so the
# LEFs are given in full
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# every cell from the kit's layouts; a macro without one stays an empty cell
config.macro_resolution_mode = 2
config.macro_layout_files = layout_files

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_patterns):
        missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds)
print(f"wrote {gds}: {top.name} with {len(list(top.each_child_cell()))} cells")
