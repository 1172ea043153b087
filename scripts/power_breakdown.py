#!/usr/bin/env python3
"""Breaks the measured power of each window down by part, from the cell tables of power_ratio.tcl."""

import argparse
import collections
import re
import sys

WINDOWS = ("full", "narrow", "idle")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def fail(text):
    sys.exit(f"power_breakdown: FAIL, {text}")


def read_cells(path):
    rows = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header[:7] != ["instance", "cell", "owner", "internal_w", "switching_w", "leakage_w", "clock_only_w"]:
                fail(f"{path} has an unknown header")
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    fail(f"unreadable line in {path}: {line.strip()}")
                row = dict(zip(header, fields))
                for key in ("internal_w", "switching_w", "leakage_w"):
                    row[key] = float(row[key])
                rows.append(row)
    except OSError as error:
        fail(str(error))
    if not rows:
        fail(f"{path} holds no cells")
    return rows


def top_units(netlist):
    """Unit of each top cell: by its name, and for cells that synthesis or the router named, by the
    first named cells that it drives."""
    try:
        text = open(netlist).read()
    except OSError as error:
        fail(str(error))
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    names = []
    for cell, name, connections in INSTANCE.findall(text):
        if cell in ("module",) or not re.search(r"_ASAP7_75t_|^ccl_slice$", cell):
            continue
        name = name.lstrip("\\")
        names.append(name)
        for pin, net in CONNECTION.findall(connections):
            if cell == "ccl_slice":
                if pin.startswith(("patch_out", "rec_", "sts_", "tab_ack", "tab_rdata", "scan_out")):
                    drives[name].append(net)
                else:
                    loads[net].append(name if pin != "clk_pix" else "")
            elif pin in OUTPUT_PINS:
                drives[name].append(net)
            else:
                loads[net].append(name)

    def own(name):
        for pattern, unit in (
            (r"^g_slice\[\d+\]\.u_slice$", "slice ports"),
            (r"^g_slice\[\d+\]\.u_stripe\.", "stripe registers"),
            (r"^u_merge\.g_slice\[\d+\]\.u_fifo\.", "record FIFOs"),
            (r"^u_merge\.", "merge nodes"),
            (r"^u_swath\.", "sequencer"),
            (r"^u_regs\.", "register port"),
            (r"^(u_pix_reset|u_reg_reset|slice_rst_n)", "reset synchronizers"),
            (r"^clkbuf_|^clkload|^cts_", "clock tree"),
            (r"^(input|output)\d+$", "port buffers"),
        ):
            if re.search(pattern, name):
                return unit
        return None

    units = {}
    for name in names:
        units[name] = own(name)
    resolved = {}

    def resolve(name):
        if units.get(name):
            return units[name]
        if name in resolved:
            return resolved[name]
        resolved[name] = "other"
        seen = {name}
        frontier = [name]
        found = collections.Counter()
        while frontier and not found:
            following = []
            for item in frontier:
                for net in drives.get(item, []):
                    for load in loads.get(net, []):
                        if load and load not in seen:
                            seen.add(load)
                            if units.get(load):
                                found[units[load]] += 1
                            else:
                                following.append(load)
            frontier = following[:2000]
        if found:
            resolved[name] = found.most_common(1)[0][0]
        return resolved[name]

    return {name: resolve(name) for name in names}


def patch_part(row):
    name = row["instance"].split("/")[-1]
    cell = row["cell"]
    if row["clock_only_w"] != "-":
        return "registers"
    if cell.startswith("ICG") or name.startswith("clkbuf_") or name.startswith("clkload"):
        return "clock branch"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if name.startswith("hold"):
        return "hold buffers"
    return "repeaters and inverters"


def slice_part(row):
    name = row["instance"].split("/")[-1]
    cell = row["cell"]
    if cell.startswith("ICG") or name.startswith(("clkbuf_", "clkload")):
        return "clock tree and gates"
    if row["clock_only_w"] != "-":
        return "registers"
    return "logic and buffers"


def add(table, key, row, kind="total"):
    if kind == "total":
        table[key] += row["internal_w"] + row["switching_w"] + row["leakage_w"]
    else:
        table[key] += row[kind]


def breakdown(rows, units):
    parts = collections.defaultdict(float)
    caps = {"wire": 0.0, "pin": 0.0}
    for row in rows:
        owner = row["owner"]
        if owner.startswith("patch"):
            part = patch_part(row)
            if part == "registers":
                clock = float(row["clock_only_w"])
                parts["P: registers, clock pins"] += clock
                parts["P: registers, internal and data"] += row["internal_w"] - clock
            else:
                parts[f"P: {part}, internal"] += row["internal_w"]
            if part == "clock branch":
                parts["P: clock branch, clock nets"] += row["switching_w"]
            else:
                parts["P: wire and pin switching"] += row["switching_w"]
            parts["P: leakage"] += row["leakage_w"]
            if owner in ("patch", "patch0") and row.get("wire_ff", "-") not in ("-", ""):
                caps["wire"] += float(row["wire_ff"])
                caps["pin"] += float(row["pin_ff"])
        elif owner == "top":
            unit = units.get(row["instance"], None)
            if unit is None:
                fail(f"top cell {row['instance']} is not in the top netlist")
            add(parts, f"F: top {unit}", row)
        elif owner.startswith("group"):
            add(parts, f"group {owner[5:]}", row)
        elif owner.startswith("slice"):
            add(parts, f"slice {owner[5:]}", row)
            add(parts, f"slice {owner[5:]}: {slice_part(row)}", row)
        elif owner == "macro":
            add(parts, "macros", row)
        else:
            fail(f"unknown owner {owner}")
    return parts, caps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report_dir")
    parser.add_argument("top_netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units = top_units(args.top_netlist)
    result = {}
    caps = {}
    for window in WINDOWS:
        rows = read_cells(f"{args.report_dir}/{window}.cells.tsv")
        result[window], caps[window] = breakdown(rows, units)

    keys = sorted(set().union(*(result[window].keys() for window in WINDOWS)))
    with open(args.output, "w") as out:
        out.write("part\t" + "\t".join(f"{window}_mw" for window in WINDOWS) + "\n")
        for key in keys:
            out.write(key + "\t" + "\t".join(f"{1000.0 * result[window].get(key, 0.0):.4f}" for window in WINDOWS) + "\n")
        wire = caps["full"]["wire"]
        pin = caps["full"]["pin"]
        if wire + pin <= 0.0:
            fail("no capacitance on the patch nets of slice 0")
        out.write(f"patch nets of slice 0 and the top, wire capacitance fF\t{wire:.1f}\t\t\n")
        out.write(f"patch nets of slice 0 and the top, pin capacitance fF\t{pin:.1f}\t\t\n")
    print(open(args.output).read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
