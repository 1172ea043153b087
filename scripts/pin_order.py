#!/usr/bin/env python3
# pin_order.py source LEVEL CSV | tables LEVEL SOURCE DEF CSV RST | check DEF SOURCE
import csv
import fnmatch
import re
import sys
import textwrap
from collections import defaultdict

GROUPS = {
    "ccl_top": [
        ("stripe", r"stripe_"),
        ("defect stream", r"defect_"),
        ("patch bus west", r"patch_in_"),
        ("patch bus east", r"patch_out_"),
        ("register port", r"host_"),
        ("clocks and resets", r"(clk_pix|reg_clk|rst_pix_n|rst_reg_n)$"),
        ("scan and test", r"(scan_en|test_mode|scan_in|scan_out)\b"),
        ("supply", r"(VDD|VSS)$"),
    ],
    "ccl_slice": [
        ("clock and reset", r"(clk_pix|rst_n)$"),
        ("pixel", r"pix_"),
        ("configuration", r"cfg_"),
        ("control", r"ctl_"),
        ("status", r"sts_"),
        ("table access", r"tab_"),
        ("defect record", r"rec_"),
        ("patch bus west", r"patch_in_"),
        ("patch bus east", r"patch_out_"),
        ("scan and test", r"(scan_en|test_mode|scan_in|scan_out)\b"),
        ("supply", r"(VDD|VSS)$"),
    ],
}
EDGE_ORDER = "SWEN-"
FIELDS = ["pin", "group", "edge", "layer", "position", "xmin", "ymin", "xmax", "ymax"]
SOURCE_FIELDS = ["pin", "group", "edge", "layer", "position", "width", "depth"]

# track offset and pitch of each pin layer as the kit's make_tracks lays them, and the pin's width
# along the edge and depth into the die, in nm
LAYERS = {
    "M4": (12, 48, 24, 84),
    "M5": (12, 48, 24, 84),
    "M6": (16, 64, 32, 70),
}

# supply strap pairs that reach the pin edges, as the low edge of VDD, the high edge of VSS and the
# pitch in nm. A pin centre keeps the given distance from both straps of a pair, so that every south
# pin leaves the edge on a free M5 track, even though the VSS strap stops short of the edge. On M5 the
# distance is the spacing of a wide wire and half a pin, on M6 the clearance that the patch bus has
# had from the start.
STRAPS = {
    "ccl_slice": {"M5": (240, 552, 2700), "M6": (1389, 2061, 5400)},
    "ccl_top": {"M5": (240, 552, 5400)},
}
CLEARANCE = {"M4": 72, "M5": 84, "M6": 96}

# least distance between pins in nm: three M5 tracks on the slice's south edge and under the slices,
# four for the top's own pins, 0.192 um on each layer of the patch bus
SOUTH_SPACING = 144
CENTRE_SPACING = 192
PATCH_SPACING = 192
PATCH_LAYERS = ["M4", "M6"]

# the top's own south pins in runs from the given distance to the edge's centre in um, and within 90 um
# of it
CENTRE_REACH = 90000


def bus(name, low, high=None):
    if high is None:
        low, high = 0, low
    return [f"{name}[{bit}]" for bit in range(low, high)]


# south pins in runs west to east, each run from its start x in um, or right after the run before it
# where the two would meet
SLICE_SOUTH = [
    (15.7, bus("pix_dist", 16)),
    (25.5, ["rst_n", "pix_valid", "pix_sol"] + bus("pix_diff", 8)),
    (29.2, bus("cfg_edge_level", 16)),
    (43.8, bus("cfg_density_edges", 35)),
    (50.1, bus("scan_in", 4) + ["test_mode"] + bus("scan_out", 4)),
    (58.5, ["scan_en", "ctl_refresh", "ctl_swath"] + bus("ctl_swath_id", 2) + ["clk_pix"]
     + ["sts_busy", "sts_done", "sts_refresh_busy", "sts_sol_error"] + bus("cfg_rows", 16)),
    (68.0, bus("cfg_weight_k", 3) + bus("cfg_thr_gain", 8) + bus("cfg_thr_min_count", 16)
     + bus("cfg_thr_min", 14) + bus("cfg_thr_default", 14)),
    (80.1, ["tab_req", "tab_write", "tab_table"] + bus("tab_addr", 7) + bus("tab_wdata", 64) + ["tab_ack"]
     + bus("tab_rdata", 64)),
    (108.1, ["rec_valid"] + bus("rec_data", 61)),
]
TOP_CENTRE = [
    (-89.9, bus("scan_in", 32, 36)),
    (-52.4, ["test_mode", "scan_en", "clk_pix"]),
    (-23.4, ["reg_clk", "rst_reg_n", "host_req", "host_write"] + bus("host_addr", 12) + bus("host_wdata", 32)
     + ["host_ack"] + bus("host_rdata", 32)),
    (-5.3, bus("scan_out", 32, 36)),
    (22.3, ["rst_pix_n"]),
    (59.4, ["defect_valid", "defect_ready"] + bus("defect_data", 64)),
]

# the top port wired to a slice pin through the slice's stripe register or straight, with its bits
BELOW = {
    "pix_valid": ("stripe_valid", 1),
    "pix_sol": ("stripe_sol", 1),
    "pix_dist": ("stripe_dist", 16),
    "pix_diff": ("stripe_diff", 8),
    "scan_in": ("scan_in", 4),
    "scan_out": ("scan_out", 4),
}


def settings(level):
    with open(f"flow/{level}/setup.tcl") as setup:
        text = setup.read()
    values = {name: float(value) for name, value in re.findall(r"^set (\w+) (-?[\d.]+)$", text, re.M)}
    for name, value in re.findall(r"^set (\w+) \{([-\d. ]+)\}$", text, re.M):
        values[name] = [float(word) for word in value.split()]
    south = re.search(r"^set south_pins \{(.*?)^\}", text, re.M | re.S)
    if south:
        values["south_pins"] = [(patterns.split(), nm(low), nm(high)) for patterns, low, high in
                                re.findall(r"\{\{([^}]*)\}\s+([\d.]+)\s+([\d.]+)\}", south.group(1))]
    values["die"] = (0, 0, nm(values["core_sites"] * values["site_width"]),
                     nm(values["core_rows"] * values["row_height"]))
    return values


def nm(value):
    return round(float(value) * 1000)


class Edge:
    def __init__(self, layer, straps):
        self.offset, self.pitch, _, _ = LAYERS[layer]
        self.straps = straps.get(layer)
        self.clearance = CLEARANCE[layer]
        self.taken = []

    def blocked(self, x):
        if self.straps is None:
            return False
        low, high, pitch = self.straps
        first = (x - high - self.clearance) // pitch
        for index in (first, first + 1):
            if low + index * pitch - self.clearance < x < high + index * pitch + self.clearance:
                return True
        return False

    def track(self, x):
        return self.offset - (self.offset - x) // self.pitch * self.pitch

    def take(self, target, spacing):
        x = self.track(target)
        while self.blocked(x) or any(abs(x - taken) < spacing for taken in self.taken):
            x += self.pitch
        self.taken.append(x)
        return x

    # tracks within a band, each at least the spacing above the one before
    def slots(self, low, high, spacing):
        found = []
        x = self.track(low)
        while x <= high:
            if not self.blocked(x) and (not found or x - found[-1] >= spacing):
                found.append(x)
            x += self.pitch
        return found


def pin(name, level, edge, layer, position):
    _, _, width, depth = LAYERS[layer]
    return {"pin": name, "group": group_of(level, name), "edge": edge, "layer": layer,
            "position": position, "width": width, "depth": depth}


def lay_runs(edge, runs, spacing, level, layer="M5"):
    rows = []
    last = None
    for start, ports in runs:
        target = nm(start) if last is None else max(nm(start), last + spacing)
        for name in ports:
            last = edge.take(target, spacing)
            rows.append(pin(name, level, "S", layer, last))
            target = last + spacing
    return rows


def slice_source():
    values = settings("ccl_slice")
    rows = []

    # patch bus through the slice at the same heights west and east, layers taken in turn
    low, high = (nm(value) for value in values["patch_band"])
    slots = {layer: Edge(layer, STRAPS["ccl_slice"]).slots(low, high, PATCH_SPACING)
             for layer in PATCH_LAYERS}
    west = ["patch_in_valid"] + bus("patch_in_data", 256)
    east = ["patch_out_valid"] + bus("patch_out_data", 256)
    for index, (west_port, east_port) in enumerate(zip(west, east)):
        layer = PATCH_LAYERS[index % len(PATCH_LAYERS)]
        y = slots[layer][index // len(PATCH_LAYERS)]
        rows.append(pin(west_port, "ccl_slice", "W", layer, y))
        rows.append(pin(east_port, "ccl_slice", "E", layer, y))

    south = lay_runs(Edge("M5", STRAPS["ccl_slice"]), SLICE_SOUTH, SOUTH_SPACING, "ccl_slice")
    for row in south:
        regions = [(low, high) for patterns, low, high in values["south_pins"]
                   if any(fnmatch.fnmatchcase(row["pin"], pattern) for pattern in patterns)]
        if len(regions) != 1 or not regions[0][0] <= row["position"] <= regions[0][1]:
            sys.exit(f"{row['pin']} at {um(row['position'])} is outside its south region")
    return rows + south


def top_source():
    values = settings("ccl_top")
    width = settings("ccl_slice")["die"][2]
    channel = nm(values["channel"])
    spine = nm(values["spine_rows"] * values["row_height"])
    slice_rows = read_source("pins/ccl_slice.csv")
    rows = []

    # patch bus at the heights and layers of the first slice's inputs and the last slice's outputs
    for row in slice_rows:
        if row["edge"] in "WE" and row["pin"].startswith("patch_"):
            rows.append(pin(row["pin"], "ccl_top", row["edge"], row["layer"], row["position"] + spine))

    # stripe and scan pins of each slice straight under the slice pins they feed or come from
    edge = Edge("M5", STRAPS["ccl_top"])
    for index in range(int(values["slices"])):
        origin = channel + index * (width + channel)
        below = []
        for row in slice_rows:
            match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", row["pin"])
            if row["edge"] == "S" and match.group(1) in BELOW:
                port, bits = BELOW[match.group(1)]
                bit = index * bits + int(match.group(2) or 0)
                below.append((origin + row["position"], f"{port}[{bit}]"))
        last = None
        for target, name in sorted(below):
            target = target if last is None else max(target, last + SOUTH_SPACING)
            last = edge.take(target, SOUTH_SPACING)
            if not origin <= last <= origin + width:
                sys.exit(f"{name} at {um(last)} is not under slice {index}")
            rows.append(pin(name, "ccl_top", "S", "M5", last))

    centre = values["die"][2] // 2
    runs = [(centre / 1000 + offset, ports) for offset, ports in TOP_CENTRE]
    for row in lay_runs(edge, runs, CENTRE_SPACING, "ccl_top"):
        if abs(row["position"] - centre) > CENTRE_REACH:
            sys.exit(f"{row['pin']} at {um(row['position'])} is over 90 um from the centre")
        rows.append(row)
    return rows


def write_source(path, level, rows):
    rows = sorted(rows, key=lambda row: (EDGE_ORDER.find(row["edge"]), row["position"], row["layer"]))
    with open(path, "w", newline="") as out:
        out.write(f"# {level} signal pins, first written by scripts/pin_order.py (source {level} CSV) and kept\n"
                  "# as the source of the floorplan, the pin check and the pin tables. A position is the centre\n"
                  "# along the edge, width runs along the edge and depth into the die, all in um.\n")
        writer = csv.DictWriter(out, fieldnames=SOURCE_FIELDS, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({**row, **{key: um(row[key]) for key in ("position", "width", "depth")}})


def read_source(path):
    with open(path, newline="") as source:
        rows = list(csv.DictReader(line for line in source if not line.startswith("#")))
    for row in rows:
        for key in ("position", "width", "depth"):
            row[key] = nm(row[key])
    return rows


def source_box(row, die):
    half = row["width"] // 2
    position, depth = row["position"], row["depth"]
    return {
        "S": (position - half, die[1], position + half, die[1] + depth),
        "N": (position - half, die[3] - depth, position + half, die[3]),
        "W": (die[0], position - half, die[0] + depth, position + half),
        "E": (die[2] - depth, position - half, die[2], position + half),
    }[row["edge"]]

# orientation of a pin's shapes about its placement point
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def read_def(path):
    design, units, die, pins = None, 1000, None, {}
    text = []
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                if words[:1] == ["DESIGN"]:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[:1] == ["PINS"]:
                    inside = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            text.extend(words)
    if design is None or die is None or not inside:
        sys.exit(f"{path}: no DESIGN, DIEAREA or PINS section")

    statement = []
    for word in text:
        if word == ";":
            if statement:
                name, use, shapes = pin_shapes(statement, path)
                pins[name] = (use, shapes)
            statement = []
        else:
            statement.append(word)
    return design, units, die, pins


def pin_shapes(words, path):
    if words[0] != "-":
        sys.exit(f"{path}: cannot read pin statement {' '.join(words[:6])}")
    name = words[1]
    ports, port = [], None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] == "PORT":
            port = {"boxes": [], "place": None}
            ports.append(port)
            index += 2
            continue
        if word == "+" and words[index + 1] == "LAYER":
            if port is None:
                port = {"boxes": [], "place": None}
                ports.append(port)
            layer = words[index + 2]
            index += 3
            while words[index] != "(":
                index += 1
            x0, y0 = int(words[index + 1]), int(words[index + 2])
            x1, y1 = int(words[index + 5]), int(words[index + 6])
            port["boxes"].append((layer, x0, y0, x1, y1))
            index += 8
            continue
        if word == "+" and words[index + 1] in ("POLYGON", "VIA"):
            sys.exit(f"{path}: pin {name} has a {words[index + 1]} shape, which is not read")
        if word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"boxes": [], "place": None}
                ports.append(port)
            x, y = int(words[index + 3]), int(words[index + 4])
            port["place"] = (x, y, words[index + 6])
            index += 7
            continue
        index += 1

    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    shapes = []
    for port in ports:
        if port["place"] is None:
            continue
        x, y, orient = port["place"]
        turn = ORIENTS[orient]
        for layer, x0, y0, x1, y1 in port["boxes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return name, use, sorted(shapes)


def group_of(design, name):
    for group, pattern in GROUPS.get(design, []):
        if re.match(pattern, name):
            return group
    return "other"


def edge_of(die, box):
    x0, y0, x1, y1 = box
    edges = ""
    for letter, touches in (("S", y0 <= die[1]), ("W", x0 <= die[0]), ("E", x1 >= die[2]), ("N", y1 >= die[3])):
        if touches:
            edges += letter
    return edges or "-"


def position_of(edge, box):
    x0, y0, x1, y1 = box
    if edge and set(edge) <= set("WE"):
        return (y0 + y1) / 2
    if edge and set(edge) <= set("SN"):
        return (x0 + x1) / 2
    return None


def um(value, units=1000):
    return f"{value / units:.3f}"


def rows_of(design, units, die, pins):
    rows = []
    for name in sorted(pins, key=natural):
        for layer, *box in pins[name]:
            edge = edge_of(die, box)
            position = position_of(edge, box)
            rows.append({
                "pin": name,
                "group": group_of(design, name),
                "edge": "/".join(edge),
                "layer": layer,
                "position": "" if position is None else um(position, units),
                "xmin": um(box[0], units),
                "ymin": um(box[1], units),
                "xmax": um(box[2], units),
                "ymax": um(box[3], units),
            })
    return rows


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def write_csv(path, rows, note):
    with open(path, "w", newline="") as out:
        out.write(f"# generated from {note} by scripts/pin_order.py (make pin-tables)\n")
        writer = csv.DictWriter(out, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def source_pins(rows, die):
    return {row["pin"]: [(row["layer"], *source_box(row, die))] for row in rows}


# runs of a bus on one edge and layer whose bits and positions both step evenly
def runs(rows):
    buses = defaultdict(list)
    singles = []
    for row in rows:
        match = re.fullmatch(r"(.+)\[(\d+)\]", row["pin"])
        if match and row["position"]:
            size = (round(float(row["xmax"]) - float(row["xmin"]), 3),
                    round(float(row["ymax"]) - float(row["ymin"]), 3))
            buses[(match.group(1), row["edge"], row["layer"], size)].append((int(match.group(2)), row))
        else:
            singles.append([row])
    grouped = list(singles)
    for bits in buses.values():
        bits.sort(key=lambda bit: bit[0])
        run = [bits[0]]
        for bit in bits[1:]:
            if len(run) == 1 or (bit[0] - run[-1][0] == run[1][0] - run[0][0]
                                 and step(run[-1], bit) == step(run[0], run[1])):
                run.append(bit)
                continue
            if len(run) == 2:
                grouped.append([run[0][1]])
                run = [run[1], bit]
                continue
            grouped.append([row for _, row in run])
            run = [bit]
        if len(run) == 2:
            grouped.extend([[run[0][1]], [run[1][1]]])
        else:
            grouped.append([row for _, row in run])
    return grouped


def step(first, second):
    return round(float(second[1]["position"]) - float(first[1]["position"]), 3)


def table_rows(design, rows):
    group_rank = {group: rank for rank, (group, _) in enumerate(GROUPS.get(design, []))}
    supply = defaultdict(list)
    signal = []
    for row in rows:
        (supply[row["pin"]] if row["group"] == "supply" else signal).append(row)

    lines = []
    for run in runs(signal):
        first, last = run[0], run[-1]
        match = re.fullmatch(r"(.+)\[(\d+)\]", first["pin"])
        if len(run) == 1:
            port, bits = (match.group(1), match.group(2)) if match else (first["pin"], "")
            end, pitch, count = "", "", "1"
        else:
            port = match.group(1)
            low, high = int(match.group(2)), int(re.fullmatch(r".+\[(\d+)\]", last["pin"]).group(1))
            stride = (high - low) // (len(run) - 1)
            bits = f"{low} to {high}" + (f" by {stride}" if stride != 1 else "")
            end = last["position"]
            pitch = f"{float(run[1]['position']) - float(first['position']):.3f}"
            count = str(len(run))
        box = f"{first['xmin']} {first['ymin']} {first['xmax']} {first['ymax']}"
        key = (group_rank.get(first["group"], len(group_rank)), EDGE_ORDER.find(first["edge"][:1]),
               float(first["position"] or 0), natural(first["pin"]))
        lines.append((key, first["group"], [port, bits, first["edge"], first["layer"], first["position"], end, pitch,
                                            count, box]))
    lines.sort(key=lambda line: line[0])

    tables = defaultdict(list)
    for _, group, line in lines:
        tables[group].append(line)
    for name in sorted(supply):
        shapes = supply[name]
        layers = " ".join(sorted({row["layer"] for row in shapes}, key=natural))
        edges = "/".join(edge for edge in EDGE_ORDER if any(edge in row["edge"] for row in shapes))
        tables["supply"].append([name, layers, edges, str(len(shapes))])
    return tables


def list_table(out, header, lines):
    out.write(".. list-table::\n   :header-rows: 1\n\n")
    for line in [header] + lines:
        for column, cell in enumerate(line):
            cell = f"``{cell}``" if column == 0 and line is not header else cell
            out.write(f"   {'*' if column == 0 else ' '} - {cell}".rstrip() + "\n")
    out.write("\n")


def write_rst(path, design, die, rows, note, source, supply):
    title = f"{design} pins"
    signal = sum(1 for row in rows if row["group"] != "supply")
    tables = table_rows(design, rows)
    with open(path, "w") as out:
        out.write(f"{title}\n{'=' * len(title)}\n\n")
        out.write(f"This file is generated from {note} by scripts/pin_order.py (make pin-tables).\n\n")
        text = (f"The die of ``{design}`` is {um(die[2] - die[0])} x {um(die[3] - die[1])} um and "
                f"has {signal} signal pins, each placed by the floorplan where the pin source {source} puts it. "
                "A position is the centre of a pin along its edge, measured from the "
                "south-west corner of the die, and a box gives x and y of the lower-left and upper-right "
                "corners. Bits of a bus that step evenly in position on one edge and layer share a row, and "
                "the other bits have rows of their own. The pin check compares every signal pin of a layout "
                f"with the pin source. The supply pins are drawn by the power grid and are listed from {supply}.")
        out.write(textwrap.fill(text, 100) + "\n\n")
        header = ["port", "bits", "edge", "layer", "position (um)", "last (um)", "pitch (um)", "count",
                  "box of the first (um)"]
        order = [group for group, _ in GROUPS.get(design, [])] + ["other"]
        for group in order:
            if group not in tables:
                continue
            heading = group[0].upper() + group[1:]
            out.write(f"{heading}\n{'-' * len(heading)}\n\n")
            if group == "supply":
                list_table(out, ["port", "layers", "edges", "shapes"], tables[group])
            else:
                list_table(out, header, tables[group])


def describe(shape):
    layer, *box = shape
    return f"{layer} ({' '.join(um(value) for value in box)})"


def compare(def_pins, units, csv_pins):
    scale = 1000 / units
    ours = {name: sorted((layer, *(round(value * scale) for value in box)) for layer, *box in shapes)
            for name, shapes in def_pins.items()}
    differences = []
    for name in sorted(set(ours) | set(csv_pins), key=natural):
        now, then = ours.get(name), csv_pins.get(name)
        if then is None:
            differences.append(f"extra pin {name} at {', '.join(map(describe, now)) or 'no shape'}")
        elif now is None:
            differences.append(f"missing pin {name}, was at {', '.join(map(describe, then))}")
        elif now != then:
            gone = [shape for shape in then if shape not in now]
            new = [shape for shape in now if shape not in then]
            if len(then) == 1 and len(now) == 1:
                differences.append(f"moved pin {name} from {describe(then[0])} to {describe(now[0])}")
            else:
                differences.append(f"changed pin {name}: lost {', '.join(map(describe, gone)) or 'nothing'}, "
                                   f"gained {', '.join(map(describe, new)) or 'nothing'}")
    return differences


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "source":
        _, _, level, path = sys.argv
        rows = {"ccl_slice": slice_source, "ccl_top": top_source}[level]()
        write_source(path, level, rows)
        print(f"{level}: {len(rows)} signal pins into {path}")
    elif len(sys.argv) == 7 and sys.argv[1] == "tables":
        _, _, level, source, layout, csv_path, rst_path = sys.argv
        die = settings(level)["die"]
        design, units, layout_die, pins = read_def(layout)
        supply = {name: shapes for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
        rows = rows_of(level, 1000, die, source_pins(read_source(source), die))
        rows += rows_of(level, units, layout_die, supply)
        note = f"{source}, with the supply pins of {layout},"
        write_csv(csv_path, rows, note)
        write_rst(rst_path, level, die, rows, note, source, layout)
        print(f"{level}: {len(rows)} pin shapes from {source} and {layout} into {csv_path} and {rst_path}")
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        _, _, layout, source = sys.argv
        design, units, die, pins = read_def(layout)
        signal = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
        scale = 1000 / units
        planned = source_pins(read_source(source), [round(value * scale) for value in die])
        differences = compare(signal, units, planned)
        for text in differences:
            print(f"DIFF {text}")
        if differences:
            plural = "s" if len(differences) > 1 else ""
            print(f"pin check: {len(differences)} difference{plural} between {layout} and {source}")
            sys.exit(1)
        print(f"pin check: {len(signal)} signal pins of {layout} match {source}")
    else:
        sys.exit("usage: pin_order.py source LEVEL CSV | pin_order.py tables LEVEL SOURCE DEF CSV RST | "
                 "pin_order.py check DEF SOURCE")


if __name__ == "__main__":
    main()
