#!/usr/bin/env python3
"""Checks and writes the hand-off views of the routed levels."""

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib
from collections import Counter
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_netlist import INSTANCE, KEYWORDS, MODULE, UNCONNECTED  # noqa: E402

KIT_CORNERS = {"asap7": ["SS", "TT", "FF"]}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as source:
        return source.read()


def missing_files(paths):
    return [f"{path} is missing" if not os.path.isfile(path) else f"{path} is empty"
            for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]


def finish(name, misses, passed):
    for miss in misses:
        print(f"{name}: MISS {miss}")
    if misses:
        print(f"{name}: FAIL, {len(misses)} misses")
        return 1
    print(f"{name}: {passed}")
    return 0


# the corners of a sign-off configuration and its includes, or the kit's own
def corners(args):
    names, kit, pending = [], None, [args.config]
    while pending:
        with open(pending.pop(0), "rb") as source:
            config = tomllib.load(source)
        names += [corner["name"] for corner in config.get("corner", [])]
        kit = config.get("kit", kit)
        pending += [config["include"]] if "include" in config else []
    names = names or KIT_CORNERS.get(kit, [])
    if not names:
        sys.exit(f"handoff: {args.config} names no corner, and the kit {kit} has none known here")
    print(" ".join(names))
    return 0


def present(args):
    return finish("present", missing_files(args.files), f"{len(args.files)} files are there and not empty")


# a sign-off run is taken only with the layout and constraints that it judged, and with a
# parasitics file for every corner
def signoff_run(args):
    misses = []
    report = Path(args.folder) / "report.json"
    if not report.is_file():
        misses.append(f"{report} is missing: no sign-off run of {args.level} in {args.folder}")
    else:
        run = json.loads(report.read_text())
        name = args.name or args.level
        if run.get("name") != name:
            misses.append(f"{report} is a run of {run.get('name')}, not of {name}")
        inputs = run.get("inputs", {})
        for path in args.judged:
            if path not in inputs:
                misses.append(f"the run in {args.folder} did not read {path}")
            elif not os.path.isfile(path) or inputs[path] != sha256(path):
                misses.append(f"{path} is not the file that the run in {args.folder} judged: run the sign-off again")
    for corner in args.corners:
        spef = Path(args.parasitics) / f"{corner}.spef"
        if not spef.is_file() or spef.stat().st_size == 0:
            misses.append(f"no parasitics of corner {corner}: {spef} is {'empty' if spef.is_file() else 'missing'}")
            continue
        with open(spef) as source:
            head = source.read(400)
        found = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
        if not found or found.group(1) != args.level:
            misses.append(f"{spef} is not a SPEF of {args.level}")
    verdict = json.loads(report.read_text()).get("verdict") if report.is_file() else "none"
    return finish(f"signoff {args.level}", misses,
                  f"{args.folder} (verdict {verdict}) judged this layout, parasitics of {' '.join(args.corners)}")


# a stage whose stamp records other files under the prefix than those there now was made from
# another layout, and is refused
def stamp(args):
    misses, checked = [], 0
    if not os.path.isfile(args.stamp):
        return finish("stamp", [f"{args.stamp} is missing"], "")
    with open(args.stamp) as source:
        for line in source:
            recorded, path = line.split(None, 1)
            path = path.strip()
            if not path.startswith(args.prefix):
                continue
            checked += 1
            if not os.path.isfile(path) or sha256(path) != recorded:
                misses.append(f"{path} is not the file that {args.stamp} records: {args.remedy}")
    if not checked:
        misses.append(f"{args.stamp} records no file under {args.prefix}")
    return finish("stamp", misses, f"{args.stamp} records the {checked} files under {args.prefix} as they are")


def liberty_cells(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", read_text(path), re.M))
    return names


# taps, fillers and decaps have no Liberty view and no connection
def netlist(args):
    text = read_text(args.netlist)
    known = liberty_cells(args.libs) | set(MODULE.findall(text))
    dropped, missing, kept = Counter(), Counter(), 0
    with open(args.output, "w") as out:
        for line in text.splitlines(keepends=True):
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
    misses = [f"{cell} ({count}) has connections but no Liberty view" for cell, count in sorted(missing.items())]
    return finish(f"netlist {args.output}", misses,
                  f"keeps {kept} instances, drops {sum(dropped.values())} physical-only cells of {len(dropped)} kinds")


def timing_groups(text):
    """{(pin, related pin, timing type, early or late, edge): first table value} for every delay table."""
    groups, pin = {}, None
    for block in re.split(r"\n\s*(?=pin\s*\(|timing\s*\(\s*\))", text):
        opened = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", block)
        if opened:
            pin = opened.group(1)
            continue
        if not block.lstrip().startswith("timing"):
            continue
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        side = "early" if "sdf_cond" in block else "late"
        for edge in ("cell_rise", "cell_fall"):
            table = re.search(edge + r"\([^)]*\)\s*\{\s*values\(\s*\"\s*(-?[0-9.]+)", block)
            if related and kind and table:
                groups[(pin, related.group(1), kind.group(1), side, edge)] = float(table.group(1))
    return groups


def voltage(text):
    found = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
    return float(found.group(1)) if found else None


# clock-to-output arcs must come out fastest at FF and slowest at SS; a view written with several
# corners loaded would give the fast one the slow corner's times
def liberty(args):
    misses, arcs, volts = [], {}, {}
    for corner, path in zip(("SS", "TT", "FF"), (args.slow, args.typical, args.fast)):
        text = read_text(path)
        library = re.search(r"^\s*library\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)
        if not library or library.group(1) != f"{args.level}_{corner}":
            misses.append(f"{path} is not the library {args.level}_{corner}")
        volts[corner] = voltage(text)
        arcs[corner] = {key: value for key, value in timing_groups(text).items()
                        if key[2] in ("rising_edge", "falling_edge")}
    if not arcs["SS"]:
        misses.append(f"{args.slow} has no clock-to-output arc")
    for corner in ("TT", "FF"):
        if set(arcs[corner]) != set(arcs["SS"]):
            misses.append(f"the {corner} view has other clock-to-output arcs than the SS view")
    if not volts["FF"] or not volts["SS"] or not volts["SS"] < volts["TT"] < volts["FF"]:
        misses.append(f"nominal voltages SS {volts['SS']}, TT {volts['TT']}, FF {volts['FF']} are not in order")
    slower = [key for key in arcs["SS"] if key in arcs["FF"] and not arcs["FF"][key] < arcs["SS"][key]]
    for pin, related, _, side, edge in slower[:10]:
        misses.append(f"{pin} from {related} ({side} {edge}): FF {arcs['FF'][(pin, related, _, side, edge)]} ps "
                      f"is not below SS {arcs['SS'][(pin, related, _, side, edge)]} ps")
    if len(slower) > 10:
        misses.append(f"{len(slower) - 10} more arcs are no faster at FF")
    between = sum(1 for key in arcs["SS"] if key in arcs["TT"] and key in arcs["FF"]
                  and arcs["FF"][key] < arcs["TT"][key] < arcs["SS"][key])
    ratios = [arcs["FF"][key] / arcs["SS"][key] for key in arcs["SS"] if key in arcs["FF"] and arcs["SS"][key] > 0]
    spread = f"FF/SS {min(ratios):.2f} to {max(ratios):.2f}" if ratios else "no ratios"
    worst = {corner: max(arcs[corner].values(), default=0.0) for corner in arcs}
    return finish(f"liberty {args.level}", misses,
                  f"{len(arcs['SS'])} clock-to-output arcs, each faster at FF than at SS ({spread}), "
                  f"{between} with TT between; slowest SS {worst['SS']:.1f} ps, TT {worst['TT']:.1f} ps, "
                  f"FF {worst['FF']:.1f} ps")


def shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts, sorted(layout.cell(child).name for child in cell.each_child_cell())


# the top's GDS holds a copy of the slice's GDS, placed once for each slice in the top netlist
def gds(args):
    import klayout.db as db

    misses = []
    top, block = db.Layout(), db.Layout()
    top.read(args.top_gds)
    block.read(args.block_gds)
    names = [cell.name for cell in top.top_cells()]
    if names != [args.top]:
        misses.append(f"{args.top_gds} has the top cells {names}, not {args.top}")
    if [cell.name for cell in block.top_cells()] != [args.block]:
        misses.append(f"{args.block_gds} has no single top cell {args.block}")
    placed = 0
    inside = top.cell(args.block)
    if inside is None:
        misses.append(f"{args.top_gds} holds no cell {args.block}")
    elif not misses:
        placed = sum(1 for inst in top.top_cell().each_inst() if inst.cell_index == inside.cell_index())
        if shapes(top, inside) != shapes(block, block.top_cell()):
            misses.append(f"the {args.block} in {args.top_gds} is drawn unlike {args.block_gds}")
    expected = len(re.findall(rf"^\s*{args.block}\s+\S+\s*\(", read_text(args.top_netlist), re.M))
    if placed != expected:
        misses.append(f"{args.top_gds} places {args.block} {placed} times, the netlist {expected} times")
    return finish(f"gds {args.top}", misses, f"{args.top} holds {placed} copies of {args.block}, drawn as {args.block_gds}")


def lef_pins(path, macro):
    text = read_text(path)
    body = re.search(rf"^MACRO\s+{macro}\b(.*?)^END\s+{macro}\b", text, re.M | re.S)
    if not body:
        return None
    pins = set()
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body.group(1), re.M | re.S):
        if not re.search(r"USE\s+(POWER|GROUND)\s*;", pin):
            pins.add(name)
    return pins


def liberty_pins(path):
    return set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", read_text(path), re.M))


def verilog_ports(path, module):
    text = read_text(path)
    body = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.M | re.S)
    if not body:
        return None
    ports = set()
    for _, bus, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body.group(1), re.M):
        for name in names.replace(",", " ").split():
            if bus:
                high, low = map(int, bus[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


# the abstract, the timing views and the netlist name the same signal pins
def pins(args):
    misses = []
    ports = verilog_ports(args.netlist, args.level)
    lef = lef_pins(args.lef, args.level)
    if ports is None:
        return finish(f"pins {args.level}", [f"{args.netlist} has no module {args.level}"], "")
    if lef is None:
        return finish(f"pins {args.level}", [f"{args.lef} has no macro {args.level}"], "")
    views = [(args.lef, lef)] + [(path, liberty_pins(path)) for path in args.libs]
    for path, names in views:
        extra, lacking = sorted(names - ports), sorted(ports - names)
        if extra or lacking:
            misses.append(f"{path}: {len(lacking)} ports missing ({' '.join(lacking[:5])}), "
                          f"{len(extra)} pins not in the netlist ({' '.join(extra[:5])})")
    return finish(f"pins {args.level}", misses, f"{len(ports)} signal pins alike in the netlist, LEF and {len(args.libs)} Liberty views")


# a hand-off SDC stands alone: it names no file or procedure of the sign-off command, and says what
# wrote it
def sdc(args):
    misses = []
    for path in args.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            misses.append(f"{path} is missing or empty")
            continue
        lines = read_text(path).splitlines()
        if not lines[0].startswith("# generated by "):
            misses.append(f"{path} does not say what generated it")
        for number, line in enumerate(lines, 1):
            code = line.split("#", 1)[0]
            if re.search(r"/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::", code):
                misses.append(f"{path}:{number} needs the sign-off procedures: {line.strip()}")
    return finish("sdc", misses, f"{len(args.files)} hand-off SDCs stand alone")


def port_slacks(path):
    """{check: {port: slack in ps}} of a port slack report, None where unfinished."""
    sections, section = {}, None
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "section":
                section = sections.setdefault(fields[1], {})
            elif fields[0] == "end":
                return sections
            elif section is not None and len(fields) == 3:
                section[fields[0]] = None if fields[2] == "none" else round(float(fields[2]), 3)
    return None


def signoff_port_slacks(path):
    """({check: {output port: slack}}, {check: {input port: least slack of the ends it starts}}) in ps,
    as the sign-off run recorded its ends, each with its worst path."""
    outputs, inputs = {"setup": {}, "hold": {}}, {"setup": {}, "hold": {}}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] not in ("max", "min"):
                continue
            check, slack = "setup" if fields[1] == "max" else "hold", float(fields[4]) * 1000
            if fields[3] == "1" and fields[2].startswith("output"):
                outputs[check][fields[5]] = slack
            elif "/" not in fields[6]:
                inputs[check][fields[6]] = min(slack, inputs[check].get(fields[6], slack))
    return outputs, inputs


def differences(reference, other):
    """(largest difference in ps, ports compared, misses) over the ports of the reference."""
    largest, misses = 0.0, []
    for port, slack in reference.items():
        if port not in other:
            misses.append(f"{port} is not reported")
        elif slack == other[port]:
            continue
        elif slack is None or other[port] is None:
            misses.append(f"{port} is timed on one side only ({slack} against {other[port]})")
        else:
            largest = max(largest, abs(slack - other[port]))
    return largest, len(reference), misses


# the hand-off constraints must give every port the slack that the project's give, setup and hold
def slacks(args):
    misses, figures = [], []
    name = f"slacks {Path(args.project).stem}"
    missing = missing_files([args.project, args.handoff] + ([args.signoff] if args.signoff else []))
    if missing:
        return finish(name, missing, "")
    project = port_slacks(args.project)
    handoff = port_slacks(args.handoff)
    for path, report in ((args.project, project), (args.handoff, handoff)):
        if report is None:
            misses.append(f"{path} is unfinished")
        else:
            misses += [f"{path} has no {check} section" for check in ("setup", "hold") if not report.get(check)]
    if misses:
        return finish(name, misses, "")
    for check in ("setup", "hold"):
        largest, count, found = differences(project[check], handoff[check])
        misses += [f"{check} at {miss}" for miss in found]
        for port, slack in project[check].items():
            other = handoff[check].get(port)
            if slack is not None and other is not None and abs(slack - other) > args.tolerance:
                misses.append(f"{check} at {port}: {handoff[check][port]:.3f} ps with the hand-off SDC, "
                              f"{slack:.3f} ps with the project's")
        timed = [slack for slack in handoff[check].values() if slack is not None]
        worst = f", worst {min(timed):.1f} ps" if timed else ""
        figures.append(f"{check} {count} ports ({len(timed)} timed{worst}) within {largest:.3f} ps")
    if args.signoff:
        recorded, starts = signoff_port_slacks(args.signoff)
        for check in ("setup", "hold"):
            if not recorded[check]:
                misses.append(f"{args.signoff} records no output {check} slack")
                continue
            for side, report in (("project", project), ("hand-off", handoff)):
                largest, count, found = differences(recorded[check], report[check])
                misses += [f"sign-off {check} at {miss} ({side})" for miss in found]
                if largest > args.tolerance:
                    misses.append(f"the {side} SDC's output {check} slacks are up to {largest:.3f} ps from the sign-off run's")
                if side == "hand-off":
                    figures.append(f"sign-off's {count} output {check} slacks within {largest:.3f} ps")
            # an input's worst path may end where another start is worse, so the run bounds its slack only
            above = [port for port, slack in starts[check].items()
                     if handoff[check].get(port) is None or handoff[check][port] > slack + args.tolerance]
            misses += [f"{check} at {port}: {handoff[check].get(port) or 'no'} ps with the hand-off SDC, above the "
                       f"{starts[check][port]:.3f} ps of an end that the sign-off run times from it" for port in above]
            alike = sum(1 for port, slack in starts[check].items()
                        if handoff[check].get(port) is not None and abs(handoff[check][port] - slack) <= args.tolerance)
            figures.append(f"{check} of {len(starts[check])} inputs at or below the sign-off ends they start ({alike} equal)")
    return finish(name, misses, ", ".join(figures) + f" (tolerance {args.tolerance:g} ps)")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def manifest(args):
    rows = []
    with open(args.sources) as source:
        for line in source:
            name, origin = line.rstrip("\n").split("\t")
            path = Path(args.folder) / name
            rows.append((name, path.stat().st_size, sha256(path), origin))
    status = git("status", "--porcelain").splitlines()
    changed = sum(1 for line in status if not line.startswith("??"))
    state = f"dirty, {changed} tracked files changed and {len(status) - changed} untracked" if status else "clean"
    lines = ["Hand-off of ccl_slice and ccl_top", "", f"{'commit':<20} {git('rev-parse', 'HEAD')} ({state})"]
    for item in args.layout:
        level, folder = item.split("=", 1)
        lines.append(f"{level + ' layout':<20} {folder}")
    for item in args.signoff:
        level, folder = item.split("=", 1)
        verdict = json.loads((Path(folder) / "report.json").read_text()).get("verdict")
        lines.append(f"{level + ' sign-off':<20} {folder} (SIGNOFF {verdict})")
    for item in args.note:
        label, text = item.split("=", 1)
        lines.append(f"{label:<20} {' '.join(text.split())}")
    lines += ["", f"{'file':<30} {'bytes':>11}  {'sha256':<64}  from"]
    lines += [f"{name:<30} {size:>11}  {digest}  {origin}" for name, size, digest, origin in rows]
    with open(Path(args.folder) / "MANIFEST.txt", "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"manifest: {len(rows)} files in {args.folder}/MANIFEST.txt, commit {git('rev-parse', '--short', 'HEAD')} ({state})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("corners")
    command.add_argument("config")
    command.set_defaults(run=corners)

    command = commands.add_parser("present")
    command.add_argument("files", nargs="+")
    command.set_defaults(run=present)

    command = commands.add_parser("signoff")
    command.add_argument("level")
    command.add_argument("--name", help="the run's name, where it is not the level's")
    command.add_argument("--folder", required=True)
    command.add_argument("--parasitics", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--judged", nargs="+", required=True, help="files that the run must have read as they are")
    command.set_defaults(run=signoff_run)

    command = commands.add_parser("stamp")
    command.add_argument("stamp")
    command.add_argument("prefix")
    command.add_argument("remedy")
    command.set_defaults(run=stamp)

    command = commands.add_parser("netlist")
    command.add_argument("netlist")
    command.add_argument("-o", "--output", required=True)
    command.add_argument("-l", "--libs", nargs="+", required=True)
    command.set_defaults(run=netlist)

    command = commands.add_parser("liberty")
    command.add_argument("level")
    command.add_argument("slow")
    command.add_argument("typical")
    command.add_argument("fast")
    command.set_defaults(run=liberty)

    command = commands.add_parser("gds")
    command.add_argument("top")
    command.add_argument("top_gds")
    command.add_argument("top_netlist")
    command.add_argument("block")
    command.add_argument("block_gds")
    command.set_defaults(run=gds)

    command = commands.add_parser("pins")
    command.add_argument("level")
    command.add_argument("netlist")
    command.add_argument("lef")
    command.add_argument("libs", nargs="+")
    command.set_defaults(run=pins)

    command = commands.add_parser("sdc")
    command.add_argument("files", nargs="+")
    command.set_defaults(run=sdc)

    command = commands.add_parser("slacks")
    command.add_argument("project", help="port slacks with the project SDC")
    command.add_argument("handoff", help="port slacks with the hand-off SDC")
    command.add_argument("--signoff", help="the sign-off run's sta.tsv of the same mode and corner")
    command.add_argument("--tolerance", type=float, default=3.0, help="ps")
    command.set_defaults(run=slacks)

    command = commands.add_parser("manifest")
    command.add_argument("folder")
    command.add_argument("sources")
    command.add_argument("--layout", nargs="+", default=[], help="LEVEL=FOLDER of each final layout")
    command.add_argument("--signoff", nargs="+", default=[], help="LEVEL=FOLDER of each sign-off run")
    command.add_argument("--note", nargs="+", default=[], help="LABEL=TEXT lines for the head")
    command.set_defaults(run=manifest)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
