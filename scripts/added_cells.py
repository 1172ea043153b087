#!/usr/bin/env python3
"""Cells that the layout added to the top's netlist, by the kind of repair and the nets that carry
them, with their power in each window of the routed power check."""

import argparse
import collections
import re
import sys

WINDOWS = ("full", "narrow", "idle")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
SLICE_OUTPUTS = ("patch_out", "rec_", "sts_", "tab_ack", "tab_rdata", "scan_out")
KINDS = (
    ("clock tree", re.compile(r"^clkbuf_")),
    ("slew, capacitance and length", re.compile(r"^(load_slew|max_length|wire|max_cap)\d+$")),
    ("setup", re.compile(r"^(rebuffer|split|remap)\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
)


def fail(text):
    sys.exit(f"added_cells: FAIL, {text}")


def kind_of(name):
    for kind, pattern in KINDS:
        if pattern.match(name):
            return kind
    return None


def bits(pin, net):
    """A bus connection as one pin and net a bit, most significant bit first."""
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
    drivers = {}
    loads = collections.defaultdict(list)
    ports = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]*);", text, re.M):
        for name in names.split(","):
            ports[name.strip().lstrip("\\")] = direction
    for cell, name, connections in INSTANCE.findall(text):
        if cell == "module" or not re.search(r"_ASAP7_75t_|^ccl_slice$", cell):
            continue
        name = name.lstrip("\\")
        pins = {}
        for bus, connection in CONNECTION.findall(connections):
            for pin, net in bits(bus, connection):
                pins[pin] = net
                output = pin.startswith(SLICE_OUTPUTS) if cell == "ccl_slice" else pin in OUTPUT_PINS
                if output:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        cells[name] = (cell, pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells, drivers, loads, ports


def repeater(cells, name):
    cell = cells[name][0]
    return kind_of(name) not in (None, "clock tree") and cell.startswith(("BUF", "HB", "INV"))


def source(cells, drivers, net, depth=0):
    """First driver behind the repeaters that the layout added: a cell, a slice pin or a port."""
    driver = drivers.get(net)
    if driver is None or depth > 64:
        return ("port", net)
    name, pin = driver
    if repeater(cells, name) and "A" in cells[name][1]:
        return source(cells, drivers, cells[name][1]["A"], depth + 1)
    return (cells[name][0], f"{name}/{pin}")


def sinks(cells, loads, net, depth=0):
    found = []
    for name, pin in loads.get(net, []):
        if repeater(cells, name) and depth < 64:
            output = next((n for p, n in cells[name][1].items() if p in OUTPUT_PINS), None)
            if output is not None:
                found += sinks(cells, loads, output, depth + 1)
                continue
        found.append((cells[name][0], name, pin))
    return found


def net_class(cells, drivers, loads, ports, name):
    cell, pins = cells[name]
    net = pins.get("A")
    output = next((n for p, n in pins.items() if p in OUTPUT_PINS), None)
    if net is None or output is None:
        return "other"
    origin_cell, origin = source(cells, drivers, net)
    ends = sinks(cells, loads, output)
    slice_pins = [pin for end_cell, _, pin in ends if end_cell == "ccl_slice"]
    if origin_cell == "ccl_slice" and origin.split("/")[1].startswith("patch_out"):
        return "patch bus, slice to slice" if slice_pins else "patch bus, to the ports"
    if origin_cell == "port" and origin.startswith("patch_in"):
        return "patch bus, from the ports"
    if any(pin == "SI" for _, _, pin in ends):
        return "scan chains"
    if slice_pins:
        return "slice inputs"
    if origin_cell == "ccl_slice":
        return "slice outputs"
    if origin_cell == "port" or not ends:
        return "top ports"
    return "top logic"


def read_power(report):
    power = {}
    for window in WINDOWS:
        path = f"{report}/{window}.cells.tsv"
        try:
            with open(path) as table:
                header = table.readline().rstrip("\n").split("\t")
                if header[:6] != ["instance", "cell", "owner", "internal_w", "switching_w", "leakage_w"]:
                    fail(f"{path} has an unknown header")
                for line in table:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != len(header):
                        fail(f"unreadable line in {path}: {line.strip()}")
                    watts = sum(float(value) for value in fields[3:6])
                    power.setdefault(fields[0].lstrip("\\"), {})[window] = watts
        except OSError as error:
            fail(str(error))
    if not power:
        fail(f"no cell power read from {report}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the top's routed netlist")
    parser.add_argument("report", help="folder of the routed power check's cell tables")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    cells, drivers, loads, ports = read_netlist(args.netlist)
    power = read_power(args.report)
    counts = collections.Counter()
    watts = collections.defaultdict(lambda: dict.fromkeys(WINDOWS, 0.0))
    missing = 0
    for name, (cell, _) in cells.items():
        kind = kind_of(name)
        if kind is None:
            continue
        group = "clock nets" if kind == "clock tree" else net_class(cells, drivers, loads, ports, name)
        counts[(kind, group)] += 1
        entry = power.get(name)
        if entry is None:
            missing += 1
            continue
        for window in WINDOWS:
            watts[(kind, group)][window] += entry.get(window, 0.0)
    if missing:
        fail(f"{missing} added cells have no power in the cell tables")
    if not counts:
        fail("no added cells found")

    lines = ["kind\tnets\tcells\t" + "\t".join(f"{window}_mw" for window in WINDOWS)]
    for key in sorted(counts, key=lambda k: (k[0], -watts[k]["full"])):
        lines.append("\t".join([*key, str(counts[key]), *(f"{watts[key][w] * 1e3:.4f}" for w in WINDOWS)]))
    totals = collections.Counter()
    for (kind, _), count in counts.items():
        totals[kind] += count
    for kind, count in sorted(totals.items()):
        lines.append(f"{kind}\tall\t{count}\t" + "\t".join(
            f"{sum(watts[k][w] for k in watts if k[0] == kind) * 1e3:.4f}" for w in WINDOWS))
    with open(args.output, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
