#!/usr/bin/env python3
"""Count the placed instances of a DEF by kind: logic cells, taps, fillers and decaps, macros."""

import argparse
import gzip
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
KINDS = ("logic", "taps", "fillers", "decaps", "macros")


def kind_of(cell):
    if not STANDARD_CELL.search(cell):
        return "macros"
    if cell.startswith("TAPCELL"):
        return "taps"
    if cell.startswith("FILLER"):
        return "fillers"
    if cell.startswith("DECAP"):
        return "decaps"
    return "logic"


def read_components(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()

    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if section is None:
        raise ValueError(f"{path}: no COMPONENTS section")

    declared = int(section.group(1))
    counts = {kind: 0 for kind in KINDS}
    unplaced = 0
    statements = [part.split() for part in section.group(2).split(";")]
    statements = [words for words in statements if words]
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"{path}: cannot read the component statement {' '.join(words[:6])}")
        if not {"PLACED", "FIXED", "COVER"} & set(words):
            unplaced += 1
            continue
        counts[kind_of(words[2])] += 1

    if len(statements) != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared} instances, the section holds {len(statements)}")
    return (design.group(1) if design else path), counts, unplaced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="DEF")
    parser.add_argument("--allow-unplaced", action="store_true",
                        help="report unplaced instances instead of failing on them")
    options = parser.parse_args()

    status = 0
    print(f"{'design':<12} {'logic':>8} {'taps':>8} {'logic+taps':>11} {'fillers':>8} {'decaps':>8} {'macros':>7}  file")
    for path in options.defs:
        try:
            design, counts, unplaced = read_components(path)
        except (OSError, ValueError) as error:
            print(f"placed_cells: {error}", file=sys.stderr)
            status = 1
            continue
        print(f"{design:<12} {counts['logic']:>8} {counts['taps']:>8} {counts['logic'] + counts['taps']:>11} "
              f"{counts['fillers']:>8} {counts['decaps']:>8} {counts['macros']:>7}  {path}")
        if unplaced:
            print(f"placed_cells: {path}: {unplaced} instances are not placed", file=sys.stderr)
            if not options.allow_unplaced:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
