"""The top's bump table, its pads' landings on the M9 supply straps of a DEF, and feed points on them."""
import math
import re

STEP = 2.0


class TableError(Exception):
    pass


def read_table(path):
    header = {}
    bumps = []
    columns = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith("# die "):
            words = line[2:].split()
            try:
                header = {"width": float(words[1]), "height": float(words[2]),
                          "pitch": float(words[words.index("pitch") + 1]), "pad": float(words[words.index("pad") + 1])}
            except (IndexError, ValueError):
                raise TableError(f"{path}:{number}: unreadable plan line: {line}")
            continue
        if not line or line.startswith("#"):
            continue
        fields = line.split(",")
        if columns is None:
            columns = fields
            if columns != ["bump", "net", "column", "row", "x", "y"]:
                raise TableError(f"{path}:{number}: unexpected columns {line}")
            continue
        if len(fields) != len(columns):
            raise TableError(f"{path}:{number}: unreadable line: {line}")
        try:
            bumps.append({"name": fields[0], "net": fields[1], "column": int(fields[2]), "row": int(fields[3]),
                          "x": float(fields[4]), "y": float(fields[5])})
        except ValueError:
            raise TableError(f"{path}:{number}: unreadable line: {line}")
    if not {"width", "height", "pitch", "pad"} <= set(header):
        raise TableError(f"{path}: no plan line (# die W H pitch P pad S)")
    if not bumps:
        raise TableError(f"{path}: no bumps")
    return header, bumps


def read_def(path, layer="M9"):
    """Die box and the rectangles of each supply net on one layer, in um."""
    units = None
    die = None
    straps = {}
    net = None
    in_special = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = [value / units for value in numbers[:4]]
        elif words[0] == "SPECIALNETS":
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            break
        elif in_special:
            if words[0] == "-" and len(words) > 1:
                net = words[1]
            for match in re.finditer(rf"{layer} (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", line):
                width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                width, x0, y0, x1, y1 = (int(value) / units for value in (width, x0, y0, x1, y1))
                if x0 == x1:
                    box = (x0 - width / 2, min(y0, y1), x0 + width / 2, max(y0, y1))
                elif y0 == y1:
                    box = (min(x0, x1), y0 - width / 2, max(x0, x1), y0 + width / 2)
                else:
                    raise TableError(f"{path}: a diagonal {layer} wire: {line.strip()}")
                straps.setdefault(net, []).append(box)
            if layer in words and "SHAPE" in words and not re.search(rf"{layer} \d+ \+ SHAPE", line):
                raise TableError(f"{path}: unread {layer} wire: {line.strip()}")
    if units is None or die is None:
        raise TableError(f"{path}: no units or die area")
    return die, straps


def read_pins(path, layer="M9"):
    """The supply pins' boxes on one layer, by net, in um."""
    units = None
    pins = {}
    net = None
    boxes = []
    in_pins = False
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["PINS"]:
            in_pins = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif in_pins:
            if words[:1] == ["-"]:
                net = words[words.index("NET") + 1] if "NET" in words else None
                boxes = []
            elif words[:2] == ["+", "LAYER"]:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                boxes.append((words[2], numbers[-4:]))
            elif words[:1] == ["+"] and words[1] in ("FIXED", "PLACED", "COVER"):
                x, y = (int(value) for value in re.findall(r"-?\d+", line)[:2])
                orientation = words[words.index(")") + 1]
                if orientation != "N":
                    raise TableError(f"{path}: a pin of {net} in orientation {orientation}")
                for pin_layer, (x0, y0, x1, y1) in boxes:
                    if pin_layer == layer and net in ("VDD", "VSS"):
                        pins.setdefault(net, []).append(((x + x0) / units, (y + y0) / units, (x + x1) / units, (y + y1) / units))
                boxes = []
    return pins


def pad_box(bump, pad):
    half = pad / 2
    return (bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])), max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def landing(bump, pad, straps):
    """The bump's own-rail straps that cross its whole pad, and other rails' M9 inside the pad."""
    box = pad_box(bump, pad)
    own = []
    foreign = []
    for net, boxes in straps.items():
        for strap in boxes:
            # a strap that only touches the pad's edge is not under it
            width, height = overlap(box, strap)
            if width < 1e-3 or height < 1e-3:
                continue
            if net != bump["net"]:
                foreign.append((net, strap))
            elif strap[1] <= box[1] + 1e-6 and strap[3] >= box[3] - 1e-6:
                own.append(strap)
    return own, foreign


def feed_points(bumps, pad, straps, nearest=False):
    """Points every STEP um along each own-rail strap under each pad: {net: [(x, y, width)]}."""
    points = {}
    for bump in bumps:
        if nearest:
            # the pad's rail on its nearest strap, for a grid drawn for another plan
            candidates = [strap for strap in straps.get(bump["net"], [])
                          if strap[1] <= bump["y"] - pad / 2 and strap[3] >= bump["y"] + pad / 2]
            if not candidates:
                raise TableError(f"no {bump['net']} strap crosses the row of {bump['name']}")
            own = [min(candidates, key=lambda strap: abs((strap[0] + strap[2]) / 2 - bump["x"]))]
        else:
            own, _ = landing(bump, pad, straps)
        if not own:
            raise TableError(f"{bump['name']} lands on no {bump['net']} strap")
        count = int(math.floor(pad / STEP + 1e-6))
        first = bump["y"] - (count - 1) * STEP / 2
        for strap in own:
            x = (strap[0] + strap[2]) / 2
            width = strap[2] - strap[0]
            for index in range(count):
                points.setdefault(bump["net"], []).append((x, first + index * STEP, width, bump["name"]))
    return points
