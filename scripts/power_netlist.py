#!/usr/bin/env python3
"""Copies a routed netlist for simulation and power analysis, less its physical-only cells."""

import argparse
import re
import sys
from collections import Counter

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
UNCONNECTED = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*\)\s*;\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(MODULE.findall(source.read()))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("-m", "--models", nargs="+", required=True, help="files that define the cells and blocks")
    args = parser.parse_args()
    known = defined_modules(args.models + [args.netlist])

    # a cell without a model and without a connection is a tap, filler or decap
    dropped = Counter()
    missing = Counter()
    kept = 0
    with open(args.netlist) as netlist, open(args.output, "w") as out:
        for line in netlist:
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                cell = found.group(1)
                if cell not in known:
                    if UNCONNECTED.match(line):
                        dropped[cell] += 1
                        continue
                    missing[cell] += 1
                kept += 1
            out.write(line)

    if missing:
        listed = ", ".join(f"{cell} ({count})" for cell, count in sorted(missing.items()))
        sys.exit(f"power_netlist: FAIL, cells with connections but no model in {args.netlist}: {listed}")
    physical = sum(dropped.values())
    print(f"power_netlist: {args.netlist} keeps {kept} instances, drops {physical} physical-only cells "
          f"of {len(dropped)} kinds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
