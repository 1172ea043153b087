# openroad -python edge_shorts.py ORIGINAL.lef COPY.lef BLOCK.def TOP.def LEF...: routing of TOP.def near the
# metal that BLOCK.def draws past its outline on the layers where COPY.lef, the abstract that TOP.def was
# routed with, clips ORIGINAL.lef; LEF... are those that both DEFs were routed with
import math
import os
import sys
from collections import defaultdict

import odb

if len(sys.argv) < 6:
    sys.exit("usage: edge_shorts.py ORIGINAL.lef COPY.lef BLOCK.def TOP.def LEF...")
original_path, copy_path, block_path, top_path, *lef_paths = sys.argv[1:]
missing = [path for path in [original_path, copy_path, block_path, top_path, *lef_paths] if not os.path.isfile(path)]
if missing:
    sys.exit(f"edge check: FAIL, no {' '.join(missing)}")

# odb orientations, about the lower left corner of the outline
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
    name, size = None, None
    shapes = defaultdict(list)
    owner, layer = None, None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                if name is not None:
                    sys.exit(f"edge check: FAIL, {path} holds more than one macro")
                name = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                owner = words[1]
            elif words[0] == "OBS":
                owner = "OBS"
            elif words[0] == "END" and (owner == "OBS" or (len(words) > 1 and words[1] in (owner, name))):
                owner = None
            elif words[0] == "LAYER" and owner:
                layer = words[1]
            elif words[0] == "RECT" and owner:
                x0, y0, x1, y1 = [float(word) for word in words[1:] if word != "MASK"][-4:]
                shapes[(owner, layer)].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] in ("POLYGON", "VIA") and owner:
                sys.exit(f"edge check: FAIL, {path}: {owner} has a {words[0]} shape, which is not read")
    if name is None or size is None:
        sys.exit(f"edge check: FAIL, {path} has no MACRO or SIZE")
    return name, size, shapes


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


# layers on which the copy leaves out part of the original
name, size, original = read_macro(original_path)
copy_name, copy_size, copy = read_macro(copy_path)
if (copy_name, copy_size) != (name, size):
    sys.exit(f"edge check: FAIL, {copy_path} holds {copy_name} {copy_size}, not {name} {size}")
layers = set()
for (owner, layer), boxes in original.items():
    for box in boxes:
        pieces = [box]
        for cutter in copy.get((owner, layer), []):
            pieces = [piece for part in pieces for piece in subtract(part, cutter)]
        if any(piece[2] > piece[0] and piece[3] > piece[1] for piece in pieces):
            layers.add(layer)
if not layers:
    print(f"edge check: {copy_path} leaves nothing of {original_path} out")
    sys.exit(0)
print(f"{name}: {copy_path} clips {' '.join(sorted(layers))}")


# section counts and net names as the DEF gives them
def def_sections(path):
    counts, nets = {}, defaultdict(set)
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] == "DIEAREA":
                points = [int(word) for word in words[1:] if word.lstrip("-").isdigit()]
                if len(points) != 4:
                    sys.exit(f"edge check: FAIL, {path}: the die is not a rectangle")
                x0, y0, x1, y1 = points
                counts["DIEAREA"] = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            elif section is None and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
                counts[section] = int(words[1])
            elif section and words[:2] == ["END", section]:
                section = None
            elif section in ("SPECIALNETS", "NETS") and words[0] == "-":
                nets[section].add(words[1])
    return counts, nets


def load(path, lefs):
    counts, nets = def_sections(path)
    absent = [section for section in ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") if section not in counts]
    if absent:
        sys.exit(f"edge check: FAIL, {path} has no {' '.join(absent)} section")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), path)
    block = chip.getBlock() if chip else None
    if block is None:
        sys.exit(f"edge check: FAIL, {path}: no design was read")

    # every section counted in, so that nothing the reader skipped passes unseen
    read = {net.getName() for net in block.getNets()}
    written = nets["SPECIALNETS"] | nets["NETS"]
    problems = []
    if len(block.getInsts()) != counts["COMPONENTS"]:
        problems.append(f"{len(block.getInsts())} of {counts['COMPONENTS']} components")
    if len(block.getBTerms()) != counts["PINS"]:
        problems.append(f"{len(block.getBTerms())} of {counts['PINS']} pins")
    for section in ("SPECIALNETS", "NETS"):
        if len(nets[section]) != counts[section]:
            problems.append(f"{len(nets[section])} {section} entries where the header says {counts[section]}")
    if read != written:
        unread = sorted(written - read)[:3] + sorted(read - written)[:3]
        problems.append(f"{len(written ^ read)} nets differ ({' '.join(unread)})")
    if problems:
        sys.exit(f"edge check: FAIL, {path} was not read whole: {', '.join(problems)}")
    return block, counts["DIEAREA"]


def via_shapes(via, point):
    for box in via.getBoxes():
        yield box.getTechLayer().getName(), (point[0] + box.xMin(), point[1] + box.yMin(), point[0] + box.xMax(),
                                             point[1] + box.yMax())


# wires, vias and pins of every net on the given layers
def metal(block, wanted):
    for net in block.getNets():
        shapes = []
        wire = net.getWire()
        if wire:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path, step = odb.dbWirePath(), odb.dbWirePathShape()
            while paths.getNextPath(path):
                while paths.getNextShape(step):
                    shape = step.shape
                    if shape.isVia():
                        shapes.extend(via_shapes(shape.getTechVia() or shape.getVia(), shape.getViaXY()))
                    else:
                        shapes.append((shape.getTechLayer().getName(),
                                       (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    shapes.extend(via_shapes(box.getTechVia() or box.getBlockVia(), box.getViaXY()))
                else:
                    shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        for layer, box in shapes:
            if layer in wanted:
                yield net, layer, box


# block metal past the outline, in outline coordinates
block, outline = load(block_path, lef_paths)
units = block.getDbUnitsPerMicron()
width, height = outline[2] - outline[0], outline[3] - outline[1]
if (width, height) != (round(size[0] * units), round(size[1] * units)):
    sys.exit(f"edge check: FAIL, {block_path} is {width / units} x {height / units} um, {original_path} "
             f"{size[0]} x {size[1]} um")
# a strap end and the via pad on the rail under it cover the same box, which is kept once
edge = {}
for net, layer, box in metal(block, layers):
    for piece in subtract(box, outline):
        if piece[2] > piece[0] and piece[3] > piece[1]:
            x0, y0, x1, y1 = piece
            piece = (x0 - outline[0], y0 - outline[1], x1 - outline[0], y1 - outline[1])
            edge[(net.getName(), layer, piece)] = [bterm.getName() for bterm in net.getBTerms()]
edge = [(net_name, pins, layer, piece) for (net_name, layer, piece), pins in sorted(edge.items())]
if not edge:
    sys.exit(f"edge check: FAIL, {block_path} draws nothing past its outline on {' '.join(sorted(layers))}, "
             f"where {copy_path} clips")
print(f"{name}: {len(edge)} shapes of {block_path} lie past its outline")

# the same shapes in every placed copy, each with the top nets that its block net joins
top, _ = load(top_path, lef_paths + [copy_path])
instances = [inst for inst in top.getInsts() if inst.getMaster().getName() == name]
if not instances:
    sys.exit(f"edge check: FAIL, {top_path} has no instance of {name}")
if top.getDbUnitsPerMicron() != units:
    sys.exit(f"edge check: FAIL, {top_path} is in {top.getDbUnitsPerMicron()} units a micron, {block_path} in {units}")
spacing = {}
for layer in layers:
    tech_layer = top.getTech().findLayer(layer)
    if tech_layer is None:
        sys.exit(f"edge check: FAIL, the technology has no layer {layer}")
    spacing[layer] = tech_layer.getSpacing()
targets = []
for inst in instances:
    turn = TURNS[inst.getOrient()]
    corners = [turn(x, y) for x in (0, width) for y in (0, height)]
    low_x, low_y = min(x for x, _ in corners), min(y for _, y in corners)
    bbox = inst.getBBox()
    if (bbox.xMax() - bbox.xMin(), bbox.yMax() - bbox.yMin()) != (max(x for x, _ in corners) - low_x,
                                                                  max(y for _, y in corners) - low_y):
        sys.exit(f"edge check: FAIL, {inst.getName()} in {top_path} is not the size of {block_path}")
    for net_name, pins, layer, (x0, y0, x1, y1) in edge:
        ends = [turn(x, y) for x, y in ((x0, y0), (x1, y1))]
        xs, ys = [x for x, _ in ends], [y for _, y in ends]
        box = (bbox.xMin() + min(xs) - low_x, bbox.yMin() + min(ys) - low_y,
               bbox.xMin() + max(xs) - low_x, bbox.yMin() + max(ys) - low_y)
        joined = set()
        for pin in pins:
            iterm = inst.findITerm(pin)
            if iterm and iterm.getNet():
                joined.add(iterm.getNet().getName())
        targets.append((inst.getName(), net_name, joined, layer, box))

# binned by area, each widened by its layer's spacing
BIN = 2048
bins = defaultdict(list)
for target in targets:
    x0, y0, x1, y1 = target[4]
    reach = spacing[target[3]]
    for column in range((x0 - reach) // BIN, (x1 + reach) // BIN + 1):
        for row in range((y0 - reach) // BIN, (y1 + reach) // BIN + 1):
            bins[(target[3], column, row)].append(target)


def gap(box, other):
    dx = max(0, other[0] - box[2], box[0] - other[2])
    dy = max(0, other[1] - box[3], box[1] - other[3])
    return math.hypot(dx, dy)


# a top shape that touches a foreign edge shape joins it, so it counts with the overlaps
found = []
checked = 0
for net, layer, box in metal(top, layers):
    checked += 1
    seen = set()
    for column in range(box[0] // BIN, box[2] // BIN + 1):
        for row in range(box[1] // BIN, box[3] // BIN + 1):
            for target in bins.get((layer, column, row), []):
                if id(target) in seen or net.getName() in target[2]:
                    continue
                seen.add(id(target))
                distance = gap(box, target[4])
                if distance < spacing[layer]:
                    found.append((net.getName(), layer, box, target, distance))


def microns(box):
    return " ".join(f"{value / units:.3f}" for value in box)


for net_name, layer, box, (inst_name, block_net, _, _, target), distance in found:
    kind = "SHORT" if distance == 0 else f"SPACING {distance / units:.3f} um"
    print(f"{kind} {net_name} {layer} ({microns(box)}) to {inst_name} {block_net} ({microns(target)})")
if found:
    shapes = len({(net_name, layer, box) for net_name, layer, box, _, _ in found})
    print(f"edge check: FAIL, {shapes} of {checked} routed shapes of {top_path} on {' '.join(sorted(layers))} "
          f"come within the minimum spacing of {name}'s metal past its outline")
    sys.exit(1)
rules = ", ".join(f"{layer} {spacing[layer] / units:.3f} um" for layer in sorted(layers))
print(f"edge check: {len(targets)} edge shapes of {len(instances)} {name} copies ({len(edge)} each) against "
      f"{checked} routed shapes of {top_path}, none closer than the minimum spacing ({rules})")
