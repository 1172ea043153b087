#!/usr/bin/env python3
"""Cells, input capacitance and wire of the patch bus, hop by hop: through a slice (pin to register,
register to pin) or through the top (port to slice 0, slice to slice, slice 7 to port)."""

import argparse
import collections
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
REPEATERS = ("BUF", "HB", "INV")


def fail(text):
    sys.exit(f"patch_hops: FAIL, {text}")


def bits(pin, net):
    if not net.startswith("{"):
        return [(pin, net.lstrip("\\"))]
    nets = [bit.strip().lstrip("\\") for bit in net.strip("{}").split(",")]
    return [(f"{pin}[{len(nets) - 1 - index}]", bit) for index, bit in enumerate(nets)]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    cells = {}
    loads = collections.defaultdict(list)
    for cell, name, connections in INSTANCE.findall(text):
        if cell == "module" or not re.search(r"_ASAP7_75t_|^ccl_slice$", cell):
            continue
        name = name.lstrip("\\")
        pins = {}
        for bus, connection in CONNECTION.findall(connections):
            for pin, net in bits(bus, connection):
                pins[pin] = net
                driving = pin.startswith(("patch_out", "rec_", "sts_", "tab_ack", "tab_rdata", "scan_out")) \
                    if cell == "ccl_slice" else pin in OUTPUT_PINS
                if not driving:
                    loads[net].append((name, pin))
        cells[name] = (cell, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells, loads


def read_capacitance(libraries, masters):
    """Input pin capacitance in fF of each master that the bus uses, from the Liberty files."""
    wanted = set(masters)
    found = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            text = opener(path, "rt").read()
        except OSError as error:
            fail(str(error))
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            master = match.group(1)
            if master not in wanted or master in found:
                continue
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                capacitance = re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin.group(2))
                if direction and direction.group(1) == "input" and capacitance:
                    pins[pin.group(1)] = float(capacitance.group(1))
            found[master] = pins
    missing = wanted - set(found)
    if missing:
        fail(f"no Liberty view of {', '.join(sorted(missing))}")
    return found


def follow(cells, loads, net, limit=64):
    """The repeaters from a net on to the first other load, as (master, instance, pin) steps."""
    steps = []
    while limit > 0:
        limit -= 1
        ends = [(name, pin) for name, pin in loads.get(net, []) if pin != "SI"]
        side = [(name, pin) for name, pin in loads.get(net, []) if pin == "SI"]
        if len(ends) != 1:
            return steps, ends, side
        name, pin = ends[0]
        master = cells[name][0]
        steps.append((master, name, pin, len(side)))
        if not master.startswith(REPEATERS):
            return steps, [], side
        net = cells[name][1].get("Y")
        if net is None:
            return steps, [], side
    fail(f"no end found behind net {net}")


def hop_rows(cells, loads, starts, capacitance):
    """Per hop: the count of nets, cells per net and input capacitance per net."""
    shapes = collections.Counter()
    totals = collections.Counter()
    pin_ff = 0.0
    for net in starts:
        steps, ends, side = follow(cells, loads, net)
        kinds = []
        for master, name, pin, scan in steps:
            short = master.replace("_ASAP7_75t_R", "").replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_SL", "")
            end_pin = re.sub(r"\[\d+\]", "", pin)
            kinds.append(f"{short}/{end_pin}" if not master.startswith(REPEATERS) else short)
            if master in capacitance:
                pin_ff += capacitance[master].get(pin, 0.0)
            totals[short if master.startswith(REPEATERS) else "end"] += 1
        shapes[" > ".join(kinds) or "(direct)"] += 1
    return shapes, totals, pin_ff


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("ccl_slice", "ccl_top"))
    parser.add_argument("netlist")
    parser.add_argument("libraries", nargs="+", help="Liberty files of the standard cells")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    masters = {cell for cell, _ in cells.values() if cell != "ccl_slice" and cell.startswith(REPEATERS + ("SDF",))}
    capacitance = read_capacitance(args.libraries, masters)

    hops = {}
    if args.level == "ccl_slice":
        inputs = [f"patch_in_data[{bit}]" for bit in range(256)] + ["patch_in_valid"]
        outputs = [pins.get("QN", pins.get("Q")) for name, (cell, pins) in cells.items()
                   if name.startswith("u_feedthrough.patch_out") and cell.startswith("SDF")]
        hops["pin to register"] = inputs
        hops["register to pin"] = outputs
    else:
        first, last = "g_slice[0].u_slice", "g_slice[7].u_slice"
        hops["port to slice 0"] = [f"patch_in_data[{bit}]" for bit in range(256)] + ["patch_in_valid"]
        between = []
        for slice_index in range(7):
            pins = cells[f"g_slice[{slice_index}].u_slice"][1]
            between += [net for pin, net in pins.items() if pin.startswith("patch_out")]
        hops["slice to slice"] = between
        hops["slice 7 to port"] = [net for pin, net in cells[last][1].items() if pin.startswith("patch_out")]
        if first not in cells:
            fail(f"{first} not found")
    if any(len(nets) == 0 for nets in hops.values()):
        fail("a hop of the patch bus has no nets")

    lines = ["hop\tnets\tcells\tcells_per_net\tinput_ff_per_net\tshape\tshape_nets"]
    for hop, nets in hops.items():
        shapes, totals, pin_ff = hop_rows(cells, loads, nets, capacitance)
        count = sum(value for key, value in totals.items() if key != "end")
        for index, (shape, number) in enumerate(shapes.most_common(4)):
            head = [hop, str(len(nets)), str(count), f"{count / len(nets):.2f}", f"{pin_ff / len(nets):.2f}"] \
                if index == 0 else ["", "", "", "", ""]
            lines.append("\t".join(head + [shape, str(number)]))
    with open(args.output, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
