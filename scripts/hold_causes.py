#!/usr/bin/env python3
"""Hold cells of one level by cause, from the runs of both modes at SS and FF. A cell takes the cause
of its worst hold path over the four runs, and it is asked for by a run whose worst path through it
would miss hold without the delay of the hold cells on that path. The unshared clock path of a scan
hop is the launch and the capture flop's clock arrival less that of the last tree node they share,
added."""

import argparse
import collections
import re
import statistics
import sys

RUNS = ("func_SS", "func_FF", "shift_SS", "shift_FF")
COLUMNS = ["record", "name", "master", "cause", "sinks", "start", "end", "slack_ps", "hold_delay_ps",
           "launch_ps", "capture_ps", "common", "wire_um", "cells", "leaves"]
HOPS = ("scan_leaf", "scan_gate", "scan_branch")
CAUSES = HOPS + ("scan_port", "functional", "port")
NUMBERS = ("slack_ps", "hold_delay_ps", "launch_ps", "capture_ps", "wire_um")


def fail(text):
    sys.exit(f"hold_causes: FAIL, {text}")


def read_run(path):
    cells, hops = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} has no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            for name in NUMBERS:
                row[name] = None if row[name] == "-" else float(row[name])
        except ValueError:
            fail(f"{path}:{number}: {name} is not a number")
        if row["cause"] not in CAUSES:
            fail(f"{path}:{number}: unknown cause {row['cause']}")
        if (row["slack_ps"] is None) != (row["hold_delay_ps"] is None):
            fail(f"{path}:{number}: slack without the delay of its hold cells")
        if row["cause"] in HOPS and (row["launch_ps"] is None or row["capture_ps"] is None):
            fail(f"{path}:{number}: scan hop without its clock paths")
        if row["record"] == "cell":
            cells[row["name"]] = row
        elif row["record"] == "hop":
            if row["cause"] not in HOPS or row["wire_um"] is None or row["leaves"].count(",") != 1:
                fail(f"{path}:{number}: incomplete scan hop")
            row["cells"] = [] if row["cells"] == "-" else row["cells"].split(",")
            hops[row["name"]] = row
        else:
            fail(f"{path}:{number}: unknown record {row['record']}")
    return cells, hops


def netlist_holds(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    names = re.findall(r"^\s*\S+\s+(hold[0-9]+)\s*\(", text, re.MULTILINE)
    if len(names) != len(set(names)):
        fail(f"{path} names a hold cell twice")
    return set(names)


def unshared(row):
    return row["launch_ps"] + row["capture_ps"]


def spread(values):
    if not values:
        return "-", "-"
    return f"{statistics.median(values):.1f}", f"{max(values):.1f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) for value, width in zip(row, widths)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with one MODE_CORNER.tsv a run")
    parser.add_argument("--netlist", required=True, help="the level's netlist, for its hold cells")
    parser.add_argument("-o", "--output", required=True, help="table of every hold cell")
    args = parser.parse_args()

    runs = {run: read_run(f"{args.folder}/{run}.tsv") for run in RUNS}
    names = netlist_holds(args.netlist)
    for run, (cells, hops) in runs.items():
        if set(cells) != names:
            fail(f"{run} classifies {len(cells)} hold cells, the netlist has {len(names)} "
                 f"({len(names - set(cells))} missing, {len(set(cells) - names)} unknown)")
        if set(hops) != set(runs["shift_SS"][1]) or any(
                hops[name]["cause"] != row["cause"] for name, row in runs["shift_SS"][1].items()):
            fail(f"{run} and shift_SS differ in their scan hops")

    # causes and askers of each cell
    joined = {}
    for name in sorted(names, key=lambda text: int(text[4:])):
        rows = {run: runs[run][0][name] for run in RUNS}
        timed = [run for run in RUNS if rows[run]["slack_ps"] is not None]
        worst = min(timed, key=lambda run: rows[run]["slack_ps"]) if timed else RUNS[0]
        asked = [run for run in timed if rows[run]["slack_ps"] - rows[run]["hold_delay_ps"] < 0]
        cause = rows[worst]["cause"]
        corners = {}
        for corner in ("SS", "FF"):
            row = next((rows[f"{mode}_{corner}"] for mode in ("shift", "func")
                        if rows[f"{mode}_{corner}"]["cause"] in HOPS), None)
            corners[corner] = unshared(row) if cause in HOPS and row else None
        joined[name] = dict(master=rows[worst]["master"], cause=cause, worst=worst, asked=asked,
                            sinks=rows[worst]["sinks"], rows=rows, unshared=corners)

    with open(args.output, "w") as out:
        out.write("cell\tmaster\tcause\tworst_run\tsinks\t" + "\t".join(f"slack_{run}_ps" for run in RUNS)
                  + "\t" + "\t".join(f"bare_{run}_ps" for run in RUNS)
                  + "\tunshared_SS_ps\tunshared_FF_ps\tasked_by\n")
        for name, cell in joined.items():
            slacks, bares = [], []
            for run in RUNS:
                row = cell["rows"][run]
                timed = row["slack_ps"] is not None
                slacks.append(f"{row['slack_ps']:.1f}" if timed else "-")
                bares.append(f"{row['slack_ps'] - row['hold_delay_ps']:.1f}" if timed else "-")
            paths = [f"{cell['unshared'][corner]:.1f}" if cell["unshared"][corner] is not None else "-"
                     for corner in ("SS", "FF")]
            out.write(f"{name}\t{cell['master']}\t{cell['cause']}\t{cell['worst']}\t{cell['sinks']}\t"
                      + "\t".join(slacks + bares + paths) + f"\t{'+'.join(cell['asked']) or 'none'}\n")

    def asked_counts(group):
        return [sum("shift_FF" in cell["asked"] for cell in group),
                sum("func_FF" in cell["asked"] for cell in group),
                sum(any(run.endswith("SS") for run in cell["asked"]) for cell in group),
                sum(not cell["asked"] for cell in group)]

    print(f"hold cells: {len(joined)}, as many as the netlist holds; each takes the cause of its "
          "worst hold path over the four runs")
    mixed = sum("+" in cell["sinks"] for cell in joined.values())
    print(f"cells whose sinks are of several kinds: {mixed}")
    print()
    masters = sorted({cell["master"] for cell in joined.values()})
    by_cause = collections.defaultdict(list)
    for cell in joined.values():
        by_cause[cell["cause"]].append(cell)
    rows = []
    for cause in CAUSES:
        group = by_cause[cause]
        rows.append([cause, len(group)] + [sum(cell["master"] == master for cell in group) for master in masters]
                    + asked_counts(group))
    rows.append(["all", len(joined)] + [sum(cell["master"] == master for cell in joined.values())
                                         for master in masters] + asked_counts(list(joined.values())))
    table(["cause", "cells"] + [master.replace("_ASAP7_75t", "") for master in masters]
          + ["shift_FF", "func_FF", "SS", "none"], rows)

    # scan hops by kind
    shift = {corner: runs[f"shift_{corner}"][1] for corner in ("SS", "FF")}
    print()
    rows = []
    for kind in HOPS + ("all",):
        hops = [hop for hop in shift["SS"].values() if kind in (hop["cause"], "all")]
        padded = [hop["name"] for hop in hops if hop["cells"]]
        cells = [cell for cell in joined.values() if cell["cause"] in HOPS and kind in (cell["cause"], "all")]
        row = [kind, len(hops), len(padded), sum(len(hop["cells"]) for hop in hops), len(cells)]
        for corner in ("SS", "FF"):
            row += spread([unshared(shift[corner][name]) for name in padded])
            row += [spread([unshared(hop) for hop in shift[corner].values()
                            if kind in (hop["cause"], "all") and not hop["cells"]])[0]]
        row += asked_counts(cells)[:3] + [f"{sum(hop['wire_um'] for hop in hops):.1f}"]
        rows.append(row)
    table(["kind", "hops", "padded", "hop_cells", "cause_cells", "SS_med", "SS_max", "SS_bare_med",
           "FF_med", "FF_max", "FF_bare_med", "shift_FF", "func_FF", "SS", "wire_um"], rows)
    print("unshared clock path in ps over the padded hops (med, max) and the hops without hold cells "
          "(bare_med); askers count the cells whose cause is the kind")

    # chains as the hops link them, and the leaves each chain visits
    parent = {}

    def root(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for hop in shift["SS"].values():
        parent[root(hop["start"].rsplit("/", 1)[0])] = root(hop["name"])
    leaves = collections.defaultdict(set)
    for hop in shift["SS"].values():
        leaves[root(hop["name"])].update(hop["leaves"].split(","))
    crossings = sum(hop["cause"] != "scan_leaf" for hop in shift["SS"].values())
    fewest = sum(len(group) - 1 for group in leaves.values())
    crossing_cells = sum(len(hop["cells"]) for hop in shift["SS"].values() if hop["cause"] != "scan_leaf")
    kept = crossing_cells * fewest / crossings if crossings else 0
    print()
    print(f"chains: {len(leaves)}, leaves visited: {sum(len(group) for group in leaves.values())}, "
          f"hops across leaves: {crossings} now, {fewest} in a chain that takes each leaf's flops in turn")
    print(f"hold cells on hops across leaves: {crossing_cells}; at today's rate per crossing such a chain "
          f"keeps {kept:.0f} and saves {crossing_cells - kept:.0f}")


if __name__ == "__main__":
    main()
