#!/usr/bin/env python3
"""Nets that the window activity files leave unknown, grouped by the source of their unknown
value and by owner and kind, with their share of the unknown net time."""

import argparse
import collections
import os
import re
import sys

from unknown_saif import read_saif

WINDOWS = ("full", "idle", "narrow")
OUTPUT_PINS = {"Y", "QN", "Q", "SN", "CON", "GCLK", "H", "L", "rd_out", "rdata_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,\s*\.|\s*$)", re.S)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
SLICE = re.compile(r"^g_slice\[(\d)\]\.u_slice/")

# sources of an unknown value, in the order that decides a net reached by several
SOURCES = (
    ("line", "line buffer and difference delay read data before their first write"),
    ("threshold", "threshold table read data after a write cycle"),
    ("statistics", "statistics table read data"),
    ("return", "table return registers, unknown all window"),
    ("held", "pipeline registers without reset, unknown until the first classified pixel"),
)


def fail(text):
    sys.exit(f"unknown_nets: FAIL, {text}")


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [name for part in expression[1:-1].split(",") for name in bits(part)]
    return [expression.lstrip("\\").strip()] if expression else []


def read_module(path):
    text = open(path).read()
    ports = {}
    for direction, high, low, name in PORT.findall(text):
        if high:
            for index in range(int(high), int(low) - 1, -1):
                ports[f"{name}[{index}]"] = direction
        else:
            ports[name] = direction
    cells = []
    for cell, name, connections in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {pin: bits(net) for pin, net in CONNECTION.findall(connections)}
        cells.append((cell, name.lstrip("\\"), pins))
    return ports, cells


def fan_in(netlists):
    """Input nets of the driver of every net, by the keys of the activity files."""
    slice_ports, slice_cells = read_module(os.path.join(netlists, "ccl_slice.v"))
    top_ports, top_cells = read_module(os.path.join(netlists, "ccl_top.v"))
    inputs = collections.defaultdict(set)

    def add(cells, prefix):
        for cell, name, pins in cells:
            if cell == "ccl_slice":
                number = re.match(r"g_slice\[(\d)\]\.u_slice", name).group(1)
                inner = f"g_slice[{number}].u_slice/"
                for pin, nets in pins.items():
                    width = len(nets)
                    for index, net in enumerate(nets):
                        port = pin if width == 1 and pin in slice_ports else f"{pin}[{width - 1 - index}]"
                        if slice_ports.get(port) == "output":
                            inputs[prefix + net].add(inner + port)
                        elif slice_ports.get(port) == "input":
                            inputs[inner + port].add(prefix + net)
                continue
            outputs = [prefix + net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
            sources = {prefix + net for pin, nets in pins.items() if pin not in OUTPUT_PINS for net in nets}
            for net in outputs:
                inputs[net] |= sources

    add(top_cells, "")
    for number in range(8):
        add(slice_cells, f"g_slice[{number}].u_slice/")
    return inputs


def read_drivers(path):
    drivers = {}
    with open(path) as table:
        next(table)
        for line in table:
            key, pins, driver, cell, port = line.rstrip("\n").split("\t")
            drivers[key] = driver, cell, port
    return drivers


def root_source(key, driver):
    name, cell, port = driver
    if cell.startswith("fakeregfile_64x64"):
        return "line"
    if cell.startswith("fakeram7"):
        return "threshold"
    if cell.startswith("fakeregfile_128x64"):
        return "statistics"
    if re.search(r"tab_rdata|table_rdata", name):
        return "return"
    return "held"


def kind(driver):
    name, cell, port = driver
    if cell.startswith("fake"):
        return "macro outputs"
    if re.match(r"(SDFH|DFF)", cell):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell == "-":
        return "slice port nets"
    if re.match(r"(BUF|HB\d|CKINV|INV)", cell):
        return "buffers and inverters"
    return "logic"


def owner(key, driver):
    name = driver[0]
    match = SLICE.match(key)
    if not match:
        return "top"
    module = re.match(r"g_slice\[\d\]\.u_slice/(u_\w+)", name)
    return f"slice {module.group(1) if module and '.' in name else 'logic'}"


def classify(window_nets, inputs, drivers, duration):
    unknown = {key for key, value in window_nets.items() if value[2] > 0}

    # a register unknown all window holds what it took before the window, so it starts a group
    roots = {}
    for key in unknown:
        driver = drivers.get(key, ("-", "-", "-"))
        held = window_nets[key][2] == duration and re.match(r"(SDFH|DFF)", driver[1])
        if driver[1].startswith("fake") or held or not (inputs.get(key, set()) & unknown):
            roots[key] = root_source(key, driver)
    loads = collections.defaultdict(list)
    for net in unknown:
        for feed in inputs.get(net, ()):
            if feed in unknown:
                loads[feed].append(net)
    source = dict(roots)
    for label, _ in SOURCES:
        queue = [key for key, value in roots.items() if value == label]
        seen = set(queue)
        while queue:
            net = queue.pop()
            for load in loads[net]:
                if load not in seen and load not in roots:
                    seen.add(load)
                    source.setdefault(load, label)
                    queue.append(load)
    # what no source reaches sits in a loop of registers that hold a value from before the window
    return {key: source.get(key, "held") for key in unknown}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("power_dir", help="folder of a power run, with netlists/ and sim/")
    parser.add_argument("nets", help="net table of net_drivers.tcl")
    parser.add_argument("-o", "--out", required=True, help="table of the groups")
    args = parser.parse_args()

    drivers = read_drivers(args.nets)
    inputs = fan_in(os.path.join(args.power_dir, "netlists"))
    rows = []
    for window in WINDOWS:
        duration, nets = read_saif(os.path.join(args.power_dir, "sim", f"{window}.saif"))
        nets = {key: value for key, value in nets.items() if key in drivers}
        total = sum(sum(value[:3]) for value in nets.values())
        unknown_time = sum(value[2] for value in nets.values())
        if not nets:
            fail(f"no net of the {window} activity file is in the netlists")
        sources = classify(nets, inputs, drivers, duration)
        groups = collections.defaultdict(lambda: [0, 0, 0])
        for key, label in sources.items():
            value = nets[key]
            group = groups[(label, owner(key, drivers[key]), kind(drivers[key]))]
            group[0] += 1
            group[1] += value[2]
            group[2] += value[2] == duration
        print(f"{window}: {len(sources)} unknown nets, {100.0 * unknown_time / total:.2f}% of the net time")
        for label, text in SOURCES:
            time = sum(nets[key][2] for key, source in sources.items() if source == label)
            count = sum(1 for source in sources.values() if source == label)
            if count:
                print(f"  {100.0 * time / unknown_time:6.2f}% {count:6d} nets, {text}")
        for (label, place, what), (count, time, whole) in sorted(groups.items(), key=lambda item: -item[1][1]):
            rows.append((window, label, place, what, count, whole, time / duration,
                         100.0 * time / unknown_time, 100.0 * time / total))
    with open(args.out, "w") as out:
        out.write("window\tsource\towner\tkind\tnets\tnets_whole_window\tnet_windows\tshare_pct\tnet_time_pct\n")
        for row in rows:
            out.write("\t".join(str(field) if not isinstance(field, float) else f"{field:.4f}" for field in row) + "\n")


if __name__ == "__main__":
    main()
