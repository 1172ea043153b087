import re

import klayout.db as db
import klayout.lay as lay

# inputs come from klayout -rd: gds, full and close (PNG paths), full_width and close_width (pixels),
# block (the cell drawn as an outline) and pair (the two block copies, west to east, of the close view)
full_width = int(globals().get("full_width", 6000))
close_width = int(globals().get("close_width", 1800))
block_name = globals().get("block", "ccl_slice")
pair = [int(index) for index in globals().get("pair", "3 4").split()]
margin = float(globals().get("margin", 30.0))

# the top's own cells and wires over outlines of the block copies and of the supply straps; rails and
# the M8 and M9 mesh are left out, since at this scale they cover everything else
LAYERS = [
    ("cells", "100/0", 0x282828, 0x505050, 0),
    ("logic", "1003/0", 0x8a3030, 0xb04040, 0),
    ("M1", "19/0", 0x8090b0, 0x8090b0, 0),
    ("M2", "20/0", 0x4080ff, 0x4080ff, 0),
    ("M3", "30/0", 0x30c060, 0x30c060, 0),
    ("M4", "40/0", 0xff8030, 0xff8030, 0),
    ("M5", "50/0", 0xe040e0, 0xe040e0, 0),
    ("M6", "60/0", 0x40e0e0, 0x40e0e0, 0),
    ("M7", "70/0", 0xffe040, 0xffe040, 0),
    ("supply", "1001/0", 0x707070, 0x707070, 1),
    ("blocks", "1000/0", 0xc0c0c0, 0xc0c0c0, 1),
    ("labels", "1002/0", 0xffffff, 0xffffff, 1),
]
ROUTING = {"19/0", "20/0", "30/0", "40/0", "50/0", "60/0", "70/0"}
STRAP_WIDTH = 0.1
RAIL_LENGTH = 50.0

layout = db.Layout(True)
layout.read(gds)
top = layout.top_cell()
die = top.dbbox()
block = layout.cell(block_name)
if block is None:
    raise SystemExit(f"{gds}: no cell {block_name}")

# the layout is edited before it is shown, and between start_changes and end_changes, because edits to a
# shown layout took over twenty minutes on the top's instances
instances = [(instance, layout.cell(instance.cell_index).name, instance.dbbox()) for instance in top.each_inst()]
layout.start_changes()

# each block copy as a labelled outline, so that the top's own cells and wires stand out
blocks = layout.layer(1000, 0)
labels = layout.layer(1002, 0)
copies = sorted((box for _, name, box in instances if name == block_name), key=lambda box: box.left)
if len(copies) <= max(pair):
    raise SystemExit(f"{gds}: {len(copies)} copies of {block_name}")
for index, box in enumerate(copies):
    top.shapes(blocks).insert(box)
    top.shapes(labels).insert(db.DText(f"{block_name} {index}", db.DTrans(box.center())))

# logic cells, told from the fill, decap and tap cells that take most of the spine's rows
logic = layout.layer(1003, 0)
for _, name, box in instances:
    if not re.match(r"(VIA|DECAP|FILLER|TAPCELL)", name) and name != block_name:
        top.shapes(logic).insert(box)

# supply straps as outlines, and rails and the via stacks under the straps dropped, told from signal wires
# and vias by their size
for instance, name, box in instances:
    if name == block_name or (name.startswith("VIA") and min(box.width(), box.height()) >= STRAP_WIDTH):
        instance.delete()
supply = layout.layer(1001, 0)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if f"{info.layer}/{info.datatype}" not in ROUTING:
        continue
    shapes = top.shapes(index)
    for shape in list(shapes.each()):
        box = shape.dbbox()
        if min(box.width(), box.height()) >= STRAP_WIDTH:
            top.shapes(supply).insert(box)
            shapes.erase(shape)
        elif max(box.width(), box.height()) >= RAIL_LENGTH:
            shapes.erase(shape)
layout.end_changes()

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "1")
view.set_config("default-text-size", "4")
view.show_layout(layout, True)
view.max_hier_levels = 2


def show(hidden):
    view.clear_layers()
    for name, source, fill, frame, dither in LAYERS:
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = source
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = 1
        node.visible = name not in hidden
        view.insert_layer(view.end_layers(), node)


def save(path, box, width):
    height = round(width * box.height() / box.width())
    view.zoom_box(box)
    view.save_image(path, width, height)
    print(f"wrote {path}: {width} x {height} pixels, {box.width() / width * 1000:.0f} nm a pixel")


# cells' own M1 is left out, and in the whole row M2 too, since at that scale it hides the cells
border = die.height() * 0.02
show({"M1", "M2"})
save(full, db.DBox(die.left - border, die.bottom - border, die.right + border, die.top + border), full_width)

# the channel between two copies and the spine under them, over the full height
west, east = copies[pair[0]], copies[pair[1]]
show({"M1"})
save(close, db.DBox(west.right - margin, die.bottom - border, east.left + margin, die.top + border), close_width)
