# klayout -zz -r join_gds_cells.py -rd gds=FILE: the cells that a block's own GDS brings in a second time
# (NAME$1 beside NAME) are checked to be drawn alike and replaced by the first, in place
import re
import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)

joined = 0
for cell in list(layout.each_cell()):
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not match:
        continue
    original = layout.cell(match.group(1))
    if original is None:
        continue
    for layer in layout.layer_indexes():
        first = db.Region(original.begin_shapes_rec(layer))
        second = db.Region(cell.begin_shapes_rec(layer))
        if not (first ^ second).is_empty():
            print(f"{cell.name} is drawn unlike {original.name} on {layout.get_info(layer)}")
            sys.exit(1)
    for parent in list(cell.each_parent_inst()):
        parent.child_inst().cell_index = original.cell_index()
    cell.delete()
    joined += 1

left = [cell.name for cell in layout.each_cell() if re.fullmatch(r".+\$\d+", cell.name)]
if left:
    print("cells still named twice: " + " ".join(left))
    sys.exit(1)
layout.write(gds)
print(f"{gds}: {joined} cells joined with their first copy")
