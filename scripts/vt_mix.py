#!/usr/bin/env python3
"""Share of SLVT among the standard cells of a netlist or DEF, blocks counted once for each instance."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fake(ram|regfile)")
VT_NAMES = {"L": "lvt", "SL": "slvt", "R": "rvt", "SRAM": "sram"}


def read_verilog(path, modules):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    found = re.findall(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        sys.exit(f"vt_mix: {path} holds no module")
    for name, body in found:
        counts = Counter()
        for cell, _ in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, flags=re.M):
            if cell not in ("input", "output", "inout", "wire", "reg", "assign", "module"):
                counts[cell] += 1
        modules[name] = counts


def read_def(path, modules):
    counts = Counter()
    design = None
    inside = False
    with open(path) as text:
        for line in text:
            word = line.split()
            if not word:
                continue
            if word[0] == "DESIGN":
                design = word[1]
            elif word[0] == "COMPONENTS":
                inside = True
            elif word[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and word[0] == "-":
                counts[word[2]] += 1
    if design is None:
        sys.exit(f"vt_mix: {path} names no design")
    modules[design] = counts


def expand(name, modules, total, scale, path):
    for cell, count in modules[name].items():
        if cell in modules:
            if cell in path:
                sys.exit(f"vt_mix: {cell} contains itself")
            expand(cell, modules, total, scale * count, path + [cell])
        else:
            total[cell] += scale * count


def tally(files, top):
    modules = {}
    for path in files:
        try:
            (read_def if path.endswith(".def") else read_verilog)(path, modules)
        except OSError as error:
            sys.exit(f"vt_mix: cannot read {path}: {error.strerror}")
    used = {cell for counts in modules.values() for cell in counts}
    tops = [top] if top else [name for name in modules if name not in used]
    if len(tops) != 1 or tops[0] not in modules:
        sys.exit(f"vt_mix: cannot tell the top among {sorted(modules)}")

    total = Counter()
    expand(tops[0], modules, total, 1, [tops[0]])
    by_vt = defaultdict(int)
    skipped = Counter()
    unknown = Counter()
    for cell, count in total.items():
        found = CELL.search(cell)
        if MACRO.match(cell):
            skipped["macros"] += count
        elif found and PHYSICAL.match(cell):
            skipped["physical cells"] += count
        elif found:
            by_vt[VT_NAMES[found.group(1)]] += count
        else:
            unknown[cell] += count
    if unknown:
        sys.exit(f"vt_mix: no netlist or cell for {', '.join(sorted(unknown))}")
    cells = sum(by_vt.values())
    if cells == 0:
        sys.exit(f"vt_mix: no standard cell found in {' '.join(files)}")

    return tops[0], cells, by_vt, skipped


def report(stage, top, cells, by_vt, skipped):
    prefix = f"{stage}_" if stage else ""
    print(f"vt_mix: {stage + ' ' if stage else ''}{top}, {cells} standard cells" +
          "".join(f", {count} {kind} left out" for kind, count in sorted(skipped.items())))
    print(f"FIGURE {prefix}cells {cells}")
    for vt in ("lvt", "rvt", "slvt", "sram"):
        if vt in by_vt or vt != "sram":
            print(f"FIGURE {prefix}{vt}_cells {by_vt[vt]}")
            print(f"FIGURE {prefix}{vt}_pct {100.0 * by_vt[vt] / cells:.2f}")
    return 100.0 * by_vt["slvt"] / cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="Verilog netlists and DEF files, judged against the limit")
    parser.add_argument("--top", help="top design, by default the one that no other contains")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--stage", help="stage of the judged files, named in the report and its figures")
    parser.add_argument("--reference", nargs="+", metavar="FILE",
                        help="files of another stage, counted and reported but not judged")
    parser.add_argument("--reference-stage", default="reference", help="stage of the reference files")
    args = parser.parse_args()

    judged = tally(args.files, args.top)
    reference = tally(args.reference, args.top) if args.reference else None

    share = report(args.stage, *judged)
    verdict = f"SLVT is {share:.2f}% of the {args.stage + ' ' if args.stage else ''}standard cells"
    if reference:
        verdict += f" ({report(args.reference_stage, *reference):.2f}% {args.reference_stage})"
    if share > args.limit:
        print(f"vt_mix: FAIL, {verdict}, limit {args.limit:g}%")
        return 1
    print(f"vt_mix: PASS, {verdict}, limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
