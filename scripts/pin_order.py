#!/usr/bin/env python3
# pin_order.py tables DEF CSV RST | pin_order.py check DEF CSV
import csv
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
                name, shapes = pin_shapes(statement, path)
                pins[name] = shapes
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
    return name, sorted(shapes)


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


def um(value, units):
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


def write_csv(path, rows, source):
    with open(path, "w", newline="") as out:
        out.write(f"# generated from {source} by scripts/pin_order.py (make pin-tables)\n")
        writer = csv.DictWriter(out, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def read_csv(path):
    pins = defaultdict(list)
    with open(path, newline="") as source:
        for row in csv.DictReader(line for line in source if not line.startswith("#")):
            box = tuple(round(float(row[key]) * 1000) for key in ("xmin", "ymin", "xmax", "ymax"))
            pins[row["pin"]].append((row["layer"], *box))
    return {name: sorted(shapes) for name, shapes in pins.items()}


# runs of a bus on one edge and layer whose bits and positions both step evenly
def runs(rows):
    buses = defaultdict(list)
    singles = []
    for row in rows:
        match = re.fullmatch(r"(.+)\[(\d+)\]", row["pin"])
        if match and row["position"]:
            size = (float(row["xmax"]) - float(row["xmin"]), float(row["ymax"]) - float(row["ymin"]))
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


def write_rst(path, design, die, units, rows, source):
    title = f"{design} pins"
    signal = sum(1 for row in rows if row["group"] != "supply")
    tables = table_rows(design, rows)
    with open(path, "w") as out:
        out.write(f"{title}\n{'=' * len(title)}\n\n")
        out.write(f"This file is generated from {source} by scripts/pin_order.py (make pin-tables).\n\n")
        text = (f"The die of ``{design}`` is {um(die[2] - die[0], units)} x {um(die[3] - die[1], units)} um and "
                f"has {signal} signal pins. A position is the centre of a pin along its edge, measured from the "
                "south-west corner of the die, and a box gives x and y of the lower-left and upper-right "
                "corners. Bits of a bus that step evenly in position on one edge and layer share a row, and "
                "the other bits have rows of their own. The pin check compares every pin with the file of the "
                "same name and the suffix csv.")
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
    return f"{layer} ({' '.join(um(value, 1000) for value in box)})"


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
    if len(sys.argv) == 5 and sys.argv[1] == "tables":
        _, _, source, csv_path, rst_path = sys.argv
        design, units, die, pins = read_def(source)
        rows = rows_of(design, units, die, pins)
        write_csv(csv_path, rows, source)
        write_rst(rst_path, design, die, units, rows, source)
        print(f"{design}: {len(pins)} pins from {source} into {csv_path} and {rst_path}")
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        _, _, source, csv_path = sys.argv
        design, units, die, pins = read_def(source)
        differences = compare(pins, units, read_csv(csv_path))
        for text in differences:
            print(f"DIFF {text}")
        if differences:
            plural = "s" if len(differences) > 1 else ""
            print(f"pin check: {len(differences)} difference{plural} between {source} and {csv_path}")
            sys.exit(1)
        print(f"pin check: {len(pins)} pins of {source} match {csv_path}")
    else:
        sys.exit("usage: pin_order.py tables DEF CSV RST | pin_order.py check DEF CSV")


if __name__ == "__main__":
    main()
