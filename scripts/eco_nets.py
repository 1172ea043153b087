#!/usr/bin/env python3
# eco_nets.py BASE.def ECO.def: every signal net whose wiring differs between the two layouts, with
# its wire length by layer before and after; fails on a file it can't read, a NETS section it can't
# find, and on any special net that differs
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(text):
    sys.exit(f"eco_nets: FAIL, {text}")


def read_nets(path):
    nets = {"NETS": {}, "SPECIALNETS": {}}
    section, name, text, units = None, None, [], None
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith(("NETS ", "SPECIALNETS ")):
                section = line.split()[0]
                continue
            if line.startswith(("END NETS", "END SPECIALNETS")):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name, text = stripped.split()[1], [stripped]
            elif name is not None:
                text.append(stripped)
            if name is not None and stripped.endswith(";"):
                nets[section][name] = " ".join(text)
                name = None
    if not nets["NETS"] or units is None:
        fail(f"{path} has no NETS section or no units")
    return nets, units


def lengths(text, units):
    by_layer = defaultdict(float)
    for piece in re.split(r"\s(?=NEW\s)", text):
        found = re.search(r"(?:ROUTED|FIXED|NEW)\s+(\S+)", piece)
        if not found:
            continue
        layer = found.group(1)
        previous = None
        for x, y in POINT.findall(piece[found.end():]):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            by_layer[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
    return by_layer


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_nets.py BASE.def ECO.def")
    (base, units), (eco, _) = read_nets(sys.argv[1]), read_nets(sys.argv[2])
    special = [name for name in set(base["SPECIALNETS"]) | set(eco["SPECIALNETS"])
               if base["SPECIALNETS"].get(name) != eco["SPECIALNETS"].get(name)]
    if special:
        fail(f"special nets differ: {', '.join(sorted(special))}")
    rows = []
    for name in sorted(set(base["NETS"]) | set(eco["NETS"])):
        before, after = base["NETS"].get(name), eco["NETS"].get(name)
        if before == after:
            continue
        old = lengths(before, units) if before else {}
        new = lengths(after, units) if after else {}
        status = "new" if before is None else "removed" if after is None else "changed"
        layers = " ".join(sorted(set(old) | set(new)))
        rows.append((name, status, sum(old.values()), sum(new.values()), layers))
    print(f"{'net':<28} {'status':<8} {'base um':>9} {'eco um':>9}  layers")
    for name, status, old, new, layers in rows:
        print(f"{name:<28} {status:<8} {old:9.1f} {new:9.1f}  {layers}")
    counts = defaultdict(int)
    for row in rows:
        counts[row[1]] += 1
    print(f"eco_nets: {len(rows)} nets differ ({', '.join(f'{count} {status}' for status, count in sorted(counts.items()))}), "
          f"wire {sum(row[2] for row in rows):.1f} um in the base and {sum(row[3] for row in rows):.1f} um after")


if __name__ == "__main__":
    main()
