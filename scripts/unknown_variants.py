#!/usr/bin/env python3
"""Activity variants for the nets that a window leaves unknown, for unknown_bound.tcl."""

import argparse
import collections
import os
import re

from unknown_saif import read_saif

WINDOWS = ("full", "idle", "narrow")
ACTIVE = {"full": set("01234567"), "idle": set(), "narrow": set("0123")}
SLICE = re.compile(r"^g_slice\[(\d)\]\.u_slice/(.*)$")


def measured(value):
    t0, t1, tx, tc = value
    known = t0 + t1
    if known == 0:
        return 0.0, 0.5
    return tc / (known * 1e-12), t1 / known


def quiet(value, duration):
    t0, t1, tx, tc = value
    return tc / (duration * 1e-12), measured(value)[1]


def siblings(windows):
    """Mean activity of each slice net over the active slices and windows where it is known
    throughout, which the unknown time of the same net borrows."""
    found = collections.defaultdict(list)
    for window, (duration, nets) in windows.items():
        for key, value in nets.items():
            match = SLICE.match(key)
            if match and value[2] == 0 and match.group(1) in ACTIVE[window]:
                found[match.group(2)].append(measured(value))
    return {name: (sum(d for d, _ in values) / len(values), sum(p for _, p in values) / len(values))
            for name, values in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sim", help="folder of the window activity files")
    parser.add_argument("nets", help="net table of net_drivers.tcl")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    keys = set()
    with open(args.nets) as table:
        next(table)
        for line in table:
            keys.add(line.split("\t", 1)[0])
    windows = {}
    for window in WINDOWS:
        duration, nets = read_saif(os.path.join(args.sim, f"{window}.saif"))
        windows[window] = duration, {key: value for key, value in nets.items() if key in keys}
    known = siblings(windows)

    os.makedirs(args.out, exist_ok=True)
    for window, (duration, nets) in windows.items():
        unknown = {key: value for key, value in nets.items() if value[2] > 0}
        rows = collections.defaultdict(list)
        stats = collections.Counter()
        for key, value in sorted(unknown.items()):
            rows["quiet"].append((key, *quiet(value, duration)))
            # a slice that the window leaves off holds its nets, so only active slices borrow
            match = SLICE.match(key)
            if match and match.group(1) in ACTIVE[window] and match.group(2) in known:
                density, duty = known[match.group(2)]
                t0, t1, tx, tc = value
                rows["sibling"].append((key, (tc + density * tx * 1e-12) / (duration * 1e-12),
                                        (t1 + duty * tx) / duration))
                stats["borrowed"] += 1
            else:
                rows["sibling"].append((key, *measured(value)))
        for variant, lines in rows.items():
            with open(os.path.join(args.out, f"{window}.{variant}.tsv"), "w") as out:
                for key, density, duty in lines:
                    out.write(f"{key}\t{density:.6g}\t{duty:.6g}\n")
        print(f"{window}: {len(unknown)} unknown nets, {stats['borrowed']} with the activity of a known sibling")


if __name__ == "__main__":
    main()
