#!/usr/bin/env python3
"""Delay cells on the stripe inputs, and the hold checks that ask for each: a cell is asked for by a
mode and corner whose worst hold path through it would miss without the cell's delay there."""

import argparse
import collections
import sys

RUNS = ("func_SS", "func_FF", "shift_SS", "shift_FF")


def fail(text):
    sys.exit(f"stripe_holds: FAIL, {text}")


def read_run(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["port", "check", "slack_ps", "endpoint", "cells"]:
        fail(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}: unparsed line {line!r}")
        port, check, slack, endpoint, cells = fields
        delays = {}
        for cell in filter(None, cells.split(",")):
            name, master, delay = cell.split(":")
            delays[name] = (master, float(delay))
        rows[(port, check)] = (float(slack), endpoint, delays)
    if len(rows) != 2 * 208:
        fail(f"{path} holds {len(rows)} paths, not 416")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with one MODE_CORNER.tsv a run")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    runs = {run: read_run(f"{args.folder}/{run}.tsv") for run in RUNS}
    ports = sorted({port for port, _ in runs["func_SS"]})

    asked = collections.Counter()
    cells_total = 0
    with open(args.output, "w") as out:
        out.write("port\tsetup_ss_ps\tcells\tcells_ss_ps\t" + "\t".join(f"hold_{run}_ps" for run in RUNS) + "\tasked_by\n")
        for port in ports:
            setup, _, setup_cells = runs["func_SS"][(port, "setup")]
            cells_ss = sum(delay for _, delay in setup_cells.values())
            holds = [runs[run][(port, "hold")][0] for run in RUNS]
            askers = []
            for name in setup_cells:
                who = [run for run in RUNS if name in runs[run][(port, "hold")][2]
                       and runs[run][(port, "hold")][0] - runs[run][(port, "hold")][2][name][1] < 0]
                asked[",".join(who) or "none"] += 1
                askers.append(f"{name}:{'+'.join(who) or 'none'}")
            cells_total += len(setup_cells)
            out.write(f"{port}\t{setup:.1f}\t{len(setup_cells)}\t{cells_ss:.1f}\t"
                      + "\t".join(f"{hold:.1f}" for hold in holds) + f"\t{' '.join(askers)}\n")

    worst = min(ports, key=lambda port: runs["func_SS"][(port, "setup")][0])
    slack, endpoint, cells = runs["func_SS"][(worst, "setup")]
    most = max(ports, key=lambda port: sum(d for _, d in runs["func_SS"][(port, "setup")][2].values()))
    most_ps = sum(d for _, d in runs["func_SS"][(most, "setup")][2].values())
    print(f"FIGURE stripe_worst_setup_ss_ps {slack:.1f} ({worst} to {endpoint}, "
          f"{len(cells)} delay cells, {sum(d for _, d in cells.values()):.1f} ps at SS)")
    print(f"FIGURE stripe_most_delay_ss_ps {most_ps:.1f} ({most})")
    print(f"FIGURE stripe_delay_cells {cells_total}")
    for who, count in sorted(asked.items()):
        print(f"asked by {who}: {count} cells")


if __name__ == "__main__":
    main()
