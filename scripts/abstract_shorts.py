# openroad -python abstract_shorts.py ORIGINAL.lef COPY.lef DEF LEF...: routing of DEF on what the copy of a
# macro's abstract leaves out of the original; LEF... are those that DEF was routed with
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech

original_path, copy_path, def_path, *lef_paths = sys.argv[1:]

# odb orientations, about the macro's own origin
TURNS = {
    "R0": lambda x, y: (x, y),
    "R90": lambda x, y: (-y, x),
    "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x),
    "MY": lambda x, y: (-x, y),
    "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}


def read_macro(path):
    name, size, origin = None, None, (0.0, 0.0)
    shapes = defaultdict(list)
    owner, layer = None, None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if name is not None:
                    sys.exit(f"{path}: more than one macro")
                name = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                owner = words[1]
            elif words[0] == "OBS":
                owner = "OBS"
            elif words[0] == "END" and len(words) > 1 and words[1] in (owner, name):
                owner = None
            elif words[0] == "END" and owner == "OBS":
                owner = None
            elif words[0] == "LAYER" and owner:
                layer = words[1]
            elif words[0] == "RECT" and owner:
                values = [float(word) for word in words[1:] if word != "MASK"][-4:]
                x0, y0, x1, y1 = values
                shapes[(owner, layer)].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] in ("POLYGON", "VIA") and owner:
                sys.exit(f"{path}: {owner} has a {words[0]} shape, which is not read")
    if name is None or size is None:
        sys.exit(f"{path}: no MACRO or SIZE")
    return name, size, origin, shapes


def subtract(box, cutter):
    x0, y0, x1, y1 = box
    a0, b0, a1, b1 = cutter
    if a0 >= x1 or a1 <= x0 or b0 >= y1 or b1 <= y0:
        return [box]
    pieces = []
    if a0 > x0:
        pieces.append((x0, y0, a0, y1))
    if a1 < x1:
        pieces.append((a1, y0, x1, y1))
    middle0, middle1 = max(x0, a0), min(x1, a1)
    if b0 > y0:
        pieces.append((middle0, y0, middle1, b0))
    if b1 < y1:
        pieces.append((middle0, b1, middle1, y1))
    return pieces


# what the copy drops or shortens, owner by owner and layer by layer
name, size, origin, original = read_macro(original_path)
copy_name, _, _, copy = read_macro(copy_path)
if copy_name != name:
    sys.exit(f"{copy_path} holds {copy_name}, not {name}")
dropped = []
for (owner, layer), boxes in original.items():
    for box in boxes:
        pieces = [box]
        for cutter in copy.get((owner, layer), []):
            pieces = [piece for part in pieces for piece in subtract(part, cutter)]
        dropped.extend((owner, layer, piece) for piece in pieces if piece[2] > piece[0] and piece[3] > piece[1])
print(f"{name}: {len(dropped)} shapes of {original_path} are not in {copy_path}")
if not dropped:
    print(f"abstract check: {copy_path} leaves nothing of {original_path} out")
    sys.exit(0)

tech = Tech()
for path in lef_paths:
    tech.readLef(path)
design = Design(tech)
design.readDef(def_path)
block = design.getBlock()
if block is None:
    sys.exit(f"{def_path}: no design was read")
units = block.getDbUnitsPerMicron()

# the dropped shapes of every placed copy, in die coordinates
targets = []
instances = [inst for inst in block.getInsts() if inst.getMaster().getName() == name]
if not instances:
    sys.exit(f"{def_path}: no instance of {name}")
for inst in instances:
    orient = inst.getOrient()
    turn = TURNS[orient]
    corners = [turn(x, y) for x in (0.0, size[0]) for y in (0.0, size[1])]
    low_x, low_y = min(x for x, _ in corners), min(y for _, y in corners)
    bbox = inst.getBBox()
    print(f"{inst.getName()} at ({bbox.xMin() / units:.3f} {bbox.yMin() / units:.3f}) {orient}")
    nets = {}
    for owner in sorted({owner for owner, _, _ in dropped} - {"OBS"}):
        iterm = inst.findITerm(owner)
        nets[owner] = iterm.getNet().getName() if iterm and iterm.getNet() else None
        if nets[owner] is None:
            print(f"note: {inst.getName()}/{owner} has no net, so every wire over it counts")
    for owner, layer, (x0, y0, x1, y1) in dropped:
        ends = [turn(x + origin[0], y + origin[1]) for x, y in ((x0, y0), (x1, y1))]
        xs, ys = [x for x, _ in ends], [y for _, y in ends]
        box = (bbox.xMin() + round((min(xs) - low_x) * units), bbox.yMin() + round((min(ys) - low_y) * units),
               bbox.xMin() + round((max(xs) - low_x) * units), bbox.yMin() + round((max(ys) - low_y) * units))
        targets.append((inst.getName(), owner, layer, box, nets.get(owner)))
reach = (min(box[0] for *_, box, _ in targets), min(box[1] for *_, box, _ in targets),
         max(box[2] for *_, box, _ in targets), max(box[3] for *_, box, _ in targets))


def near(box):
    return box[0] <= reach[2] and box[2] >= reach[0] and box[1] <= reach[3] and box[3] >= reach[1]


def via_shapes(via, point):
    return [(box.getTechLayer().getName(), (point[0] + box.xMin(), point[1] + box.yMin(), point[0] + box.xMax(),
                                            point[1] + box.yMax())) for box in via.getBoxes()]


# routed wires and vias of every net, signal and supply
def routed_shapes(net):
    wire = net.getWire()
    if wire:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path, step = odb.dbWirePath(), odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if not near((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())):
                    continue
                if shape.isVia():
                    yield from via_shapes(shape.getTechVia() or shape.getVia(), shape.getViaXY())
                else:
                    yield shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
    for swire in net.getSWires():
        for box in swire.getWires():
            if not near((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                continue
            if box.isVia():
                yield from via_shapes(box.getTechVia() or box.getBlockVia(), box.getViaXY())
            else:
                yield box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# a shape that only touches a dropped one still joins it on the same layer, so it counts
by_layer = defaultdict(list)
for target in targets:
    by_layer[target[2]].append(target)
shorts = []
for net in block.getNets():
    for layer, box in routed_shapes(net):
        for inst_name, owner, _, target, target_net in by_layer.get(layer, []):
            if target_net == net.getName():
                continue
            if box[0] <= target[2] and box[2] >= target[0] and box[1] <= target[3] and box[3] >= target[1]:
                shorts.append((net.getName(), layer, box, inst_name, owner, target))


def microns(box):
    return " ".join(f"{value / units:.3f}" for value in box)


for net_name, layer, box, inst_name, owner, target in shorts:
    print(f"SHORT {net_name} {layer} ({microns(box)}) on {inst_name} {owner} ({microns(target)})")
if shorts:
    count = f"{len(shorts)} routed shapes of {def_path} overlap" if len(shorts) > 1 else \
        f"1 routed shape of {def_path} overlaps"
    print(f"abstract check: {count} what {copy_path} leaves out")
    sys.exit(1)
print(f"abstract check: no routed shape of {def_path} overlaps the {len(targets)} shapes that {copy_path} leaves out")
