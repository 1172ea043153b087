#!/usr/bin/env python3
"""The top's clk_pix tree by branch, from one sink list a corner: sinks, tree cells and latency."""

import argparse
import collections
import re
import statistics
import sys

HEADER = ["kind", "sink", "master", "gate", "depth", "latency_ps", "x_um"]
BRANCHES = (
    (r"^g_slice\[\d\]\.u_stripe\.u_group_gate\.", "slice group gates"),
    (r"^g_slice\[\d\]\.u_stripe\.u_host_gate\.", "configuration gates"),
    (r"^g_slice\[\d\]\.u_stripe\.u_return_gate\.", "table return gates"),
    (r"^u_merge\.g_slice\[\d\]\.u_fifo\.u_record_gate\.", "record register gates"),
    (r"^u_merge\.g_slice\[\d\]\.u_fifo\.u_entry\d_gate\.", "FIFO entry gates"),
    (r"^u_merge\.u_node_[abc]\.u_(head|tail)_gate\.", "merge node gates"),
    (r"^u_regs\.u_regs_gate\.", "register file gate"),
)


def fail(text):
    sys.exit(f"clock_branches: FAIL, {text}")


def branch_of(gate):
    if gate == "-":
        return "free-running registers"
    name = gate.replace("\\", "")
    for pattern, label in BRANCHES:
        if re.match(pattern, name):
            return label
    fail(f"gate {name} belongs to no branch")


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} has no header")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}: unparsed line {line!r}")
        rows.append(dict(zip(HEADER, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slow")
    parser.add_argument("fast")
    args = parser.parse_args()
    corners = {"SS": read(args.slow), "FF": read(args.fast)}

    sinks = collections.defaultdict(lambda: collections.defaultdict(list))
    cells = collections.defaultdict(collections.Counter)
    gates = collections.defaultdict(set)
    for corner, rows in corners.items():
        for row in rows:
            latency = float(row["latency_ps"])
            if row["kind"] == "slice":
                sinks["slice clock pins"][corner].append(latency)
            elif row["kind"] == "register":
                sinks[branch_of(row["gate"])][corner].append(latency)
            elif corner == "SS":
                label = "shared tree" if row["gate"] == "-" else branch_of(row["gate"])
                if row["kind"] == "gate":
                    gates[branch_of(row["sink"] + ".")].add(row["sink"])
                else:
                    cells[label][row["master"].split("_ASAP7")[0]] += 1

    print("branch\tgates\tsinks\ttree cells\tlatency SS\tlatency FF")
    for label in ["slice clock pins", "free-running registers"] + [label for _, label in BRANCHES]:
        if label not in sinks:
            fail(f"no sink on the {label}")
        spans = []
        for corner in ("SS", "FF"):
            values = sinks[label][corner]
            spans.append(f"{min(values):.1f} to {max(values):.1f}")
        drivers = ", ".join(f"{count} {master}" for master, count in sorted(cells[label].items()))
        print(f"{label}\t{len(gates[label]) or '-'}\t{len(sinks[label]['SS'])}\t{drivers or '-'}\t{spans[0]}\t{spans[1]}")
    shared = ", ".join(f"{count} {master}" for master, count in sorted(cells["shared tree"].items()))
    print(f"shared tree\t-\t-\t{shared}\t-\t-")
    for corner in ("SS", "FF"):
        registers = [value for label, found in sinks.items() if label != "slice clock pins" for value in found[corner]]
        print(f"FIGURE top_registers_{corner} {len(registers)} mean {statistics.mean(registers):.1f} "
              f"from {min(registers):.1f} to {max(registers):.1f}")


if __name__ == "__main__":
    main()
