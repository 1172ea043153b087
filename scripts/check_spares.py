#!/usr/bin/env python3
# check_spares.py DEF PLAN.csv GROUP.csv LEF... [--used FILE] [--report OUT]
# Holds the spare cells of one level to its plan and group table, and prints them by group. The
# clock of a group's flops is followed back through single-input cells to a port or a gating cell,
# which must be the clock that the plan names.
import argparse
import csv
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

TIES = {"hi": ("TIEHIx1_ASAP7_75t_R", "H"), "lo": ("TIELOx1_ASAP7_75t_R", "L")}
SPARE = re.compile(r"^spare_(.+)_(\d{2,}|tie_hi|tie_lo)$")
UPRIGHT = {"N", "S", "FN", "FS"}


class InputError(Exception):
    pass


def read_csv(path, columns):
    try:
        with open(path, newline="") as source:
            rows = [{key.strip(): (value or "").strip() for key, value in row.items() if key}
                    for row in csv.DictReader(source)]
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not rows:
        raise InputError(f"{path} has no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise InputError(f"{path} has no column {', '.join(missing)}")
    return rows


def read_plan(path):
    plan = read_csv(path, ["group", "unit", "clock"])
    names = [row["group"] for row in plan]
    for name, count in Counter(names).items():
        if not name or count > 1:
            raise InputError(f"{path}: group {name!r} is planned {count} times")
    return plan


def read_group(path):
    cells = []
    for row in read_csv(path, ["cell", "count", "tie"]):
        if row["tie"] not in TIES or not row["count"].isdigit():
            raise InputError(f"{path}: unreadable row {row}")
        cells += [(row["cell"], row["tie"])] * int(row["count"])
    return cells


def read_lefs(paths):
    """Size in um and signal pins with their directions of every macro; supply pins left out."""
    macros = {}
    for path in paths:
        try:
            source = open(path)
        except OSError as error:
            raise InputError(f"cannot read {path}: {error}")
        macro = pin = None
        with source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = {"size": (0.0, 0.0), "pins": {}}
                    macros[words[1]] = macro
                    macro_name = words[1]
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) > 3:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin["name"]:
                        if pin["use"] not in ("POWER", "GROUND"):
                            macro["pins"][pin["name"]] = pin["direction"]
                        pin = None
                    elif words[1] == macro_name:
                        macro = pin = None
    if not macros:
        raise InputError(f"no macros in {' '.join(paths)}")
    return macros


def read_def(path, macros):
    """Components, and of the nets what the checks need: the spares' pins, the nets on spares whole,
    every net's first driver and the input net of every single-input cell."""
    layout = {"design": None, "dbu": None, "masters": {}, "spares": {}, "pins": defaultdict(dict),
              "nets": {}, "drivers": {}, "ports": set(), "feeds": {}, "strays": []}
    single = {name for name, macro in macros.items()
              if list(macro["pins"].values()).count("INPUT") == 1 and list(macro["pins"].values()).count("OUTPUT") == 1}
    declared, counted, closed = {}, Counter(), set()
    section = None
    statement = None
    skipping = False

    def component(words):
        name, master = words[1], words[2]
        layout["masters"][name] = master
        if not name.startswith("spare_"):
            return
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        for index, word in enumerate(words):
            if word == "+" and index + 1 < len(words) and words[index + 1] in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = words[index + 1]
                if status != "UNPLACED" and len(words) > index + 6:
                    x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
        layout["spares"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}

    def net(words):
        name = words[1]
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        keep = name.startswith("spare_")
        for inst, pin in connections:
            if inst == "PIN":
                layout["ports"].add(name)
                continue
            master = layout["masters"].get(inst)
            if master is None:
                layout["strays"].append((name, inst, pin))
                continue
            if inst in layout["spares"]:
                layout["pins"][inst].setdefault(pin, []).append(name)
                keep = True
            direction = macros.get(master, {"pins": {}})["pins"].get(pin)
            if direction == "OUTPUT":
                layout["drivers"].setdefault(name, (inst, pin))
            elif direction == "INPUT" and master in single:
                layout["feeds"][inst] = name
        if keep:
            layout["nets"][name] = connections

    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with source:
        for line in source:
            if skipping:
                # routed wiring is passed over until the statement's end
                if ";" not in line:
                    continue
                words = line.split()
                if ";" not in words:
                    continue
                words = words[words.index(";") + 1:]
                skipping = False
                statement = None
            else:
                words = line.split()
            if section is None:
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                    if words[0] in declared:
                        raise InputError(f"{path} has two {words[0]} sections")
                    section = words[0]
                    try:
                        declared[section] = int(words[1])
                    except ValueError:
                        raise InputError(f"{path}: unreadable line {line.strip()}")
                elif words[0] == "DESIGN" and len(words) > 1:
                    layout["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                    layout["dbu"] = int(words[3])
                continue
            for word in words:
                if skipping:
                    if word == ";":
                        skipping = False
                        statement = None
                    continue
                if statement is None:
                    if word == "-":
                        statement = ["-"]
                    elif word == "END":
                        statement = ["END"]
                    else:
                        raise InputError(f"{path}: unparsed {section} line: {line.strip()[:120]}")
                    continue
                if statement == ["END"]:
                    if word != section:
                        raise InputError(f"{path}: END {word} inside {section}")
                    closed.add(section)
                    section = statement = None
                    break
                if section == "NETS" and word in ("+", ";"):
                    if len(statement) < 2:
                        raise InputError(f"{path}: a net without a name")
                    net(statement)
                    counted[section] += 1
                    if word == "+":
                        skipping = True
                    else:
                        statement = None
                    continue
                if word == ";":
                    if len(statement) < 3:
                        raise InputError(f"{path}: unparsed component {' '.join(statement)}")
                    component(statement)
                    counted[section] += 1
                    statement = None
                    continue
                statement.append(word)
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise InputError(f"{path} has no {name} section")
        if name not in closed:
            raise InputError(f"{path}: the {name} section has no end")
        if counted[name] != declared[name]:
            raise InputError(f"{path}: the {name} section declares {declared[name]} and holds {counted[name]}")
    if not layout["dbu"]:
        raise InputError(f"{path} gives no database units")
    return layout


def read_used(path):
    try:
        with open(path) as source:
            return [line.strip() for line in source if line.strip() and not line.startswith("#")]
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


def kind(master):
    match = re.match(r"[A-Z]+\d*", master)
    return match.group(0) if match else master


def clock_root(layout, net):
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = layout["drivers"].get(net)
        if driver is None:
            return net, None
        if driver[0] not in layout["feeds"]:
            return net, driver[0]
        net = layout["feeds"][driver[0]]
    return net, None


def unescape(name):
    return name.replace("\\", "")


def check(def_path, plan_path, group_path, lef_paths, used_path=None):
    plan = read_plan(plan_path)
    cells = read_group(group_path)
    macros = read_lefs(lef_paths)
    for master in {master for master, _ in cells} | {master for master, _ in TIES.values()}:
        if master not in macros:
            raise InputError(f"{master} is in none of {' '.join(lef_paths)}")
    layout = read_def(def_path, macros)
    used = read_used(used_path) if used_path else []
    faults = []
    spares = layout["spares"]
    pins = layout["pins"]
    groups = {row["group"]: row for row in plan}
    tie_nets = {f"spare_{group}_{level}": (group, level) for group in groups for level in TIES}

    # names against the plan and the group table
    members = defaultdict(dict)
    for name in spares:
        match = SPARE.match(name)
        if not match or match.group(1) not in groups:
            faults.append(f"{name} ({spares[name]['master']}) is named as a spare of no planned group")
            continue
        members[match.group(1)][match.group(2)] = name
    for name in used:
        if name not in spares or not SPARE.match(name) or SPARE.match(name).group(1) not in groups:
            faults.append(f"{name} of the used list is no spare of {def_path}")
    used = set(used)

    for group in groups:
        present = members[group]
        if not present:
            faults.append(f"group {group} of the plan has no cells in the layout")
            continue
        expected = {f"{index:02d}": master for index, (master, _) in enumerate(cells)}
        expected.update({f"tie_{level}": master for level, (master, _) in TIES.items()})
        for slot, master in expected.items():
            name = f"spare_{group}_{slot}"
            if slot not in present:
                faults.append(f"{name} ({master}) is missing")
            elif spares[name]["master"] != master:
                faults.append(f"{name} is {spares[name]['master']}, not {master} of the group table")
        for slot in sorted(set(present) - set(expected)):
            faults.append(f"{present[slot]} is not in the group table")

    # spares that a fix took: still FIXED, every input on a net, an input left tied only on its own
    # group's tie nets, and the output driving a load
    for group in groups:
        for slot, name in sorted(members[group].items()):
            if name not in used:
                continue
            spare = spares[name]
            if spare["status"] != "FIXED":
                faults.append(f"{name} is {spare['status']}, not FIXED")
            macro = macros.get(spare["master"])
            if macro is None or slot.startswith("tie_"):
                continue
            for pin, direction in macro["pins"].items():
                nets = pins[name].get(pin, [])
                if direction == "INPUT":
                    if not nets:
                        faults.append(f"used {name} pin {pin} is on no net")
                    elif nets[0] in tie_nets and tie_nets[nets[0]][0] != group:
                        faults.append(f"used {name} pin {pin} is on {nets[0]}, the tie net of group {tie_nets[nets[0]][0]}")
                elif direction == "OUTPUT" and pin != "QN":
                    if not nets:
                        faults.append(f"used {name} output {pin} drives no net")

    # every spare that no fix has taken
    tied = Counter()
    for group in groups:
        for slot, name in sorted(members[group].items()):
            if name in used:
                continue
            spare = spares[name]
            if spare["status"] != "FIXED":
                faults.append(f"{name} is {spare['status']}, not FIXED")
            macro = macros.get(spare["master"])
            if macro is None:
                continue
            if slot.startswith("tie_"):
                level = slot[4:]
                output = TIES[level][1]
                nets = pins[name].get(output, [])
                if nets != [f"spare_{group}_{level}"]:
                    faults.append(f"{name} drives {', '.join(nets) or 'no net'}, not spare_{group}_{level}")
                continue
            if int(slot) >= len(cells):
                continue
            tie = cells[int(slot)][1]
            for pin, direction in macro["pins"].items():
                nets = pins[name].get(pin, [])
                if direction == "OUTPUT":
                    if nets:
                        faults.append(f"{name} output {pin} drives net {', '.join(nets)}")
                    continue
                if direction != "INPUT":
                    continue
                if not nets:
                    faults.append(f"{name} pin {pin} is on no net")
                    continue
                if len(nets) > 1:
                    faults.append(f"{name} pin {pin} is on {len(nets)} nets ({', '.join(nets)})")
                net = nets[0]
                if pin == "CLK":
                    if net in tie_nets:
                        faults.append(f"{name} pin CLK is on tie net {net}")
                    continue
                if net == f"spare_{group}_{tie}":
                    tied[tie] += 1
                    continue
                if net in tie_nets and tie_nets[net][0] == group:
                    faults.append(f"{name} pin {pin} is on {net}, not on its group's {tie} tie net")
                elif net in tie_nets:
                    faults.append(f"{name} pin {pin} is on {net}, the tie net of group {tie_nets[net][0]}")
                else:
                    driver = layout["drivers"].get(net)
                    source = f" driven by {driver[0]} ({layout['masters'][driver[0]]})" if driver else ""
                    faults.append(f"{name} pin {pin} is on functional net {net}{source}, not spare_{group}_{tie}")

    # tie nets: one driver, and loads only among the inputs of their own group
    for net, (group, level) in tie_nets.items():
        if not members[group] or f"spare_{group}_tie_{level}" in used:
            continue
        if net not in layout["nets"]:
            faults.append(f"tie net {net} is missing")
            continue
        if net in layout["ports"]:
            faults.append(f"tie net {net} reaches a port")
        for inst, pin in layout["nets"][net]:
            if inst == "PIN" or (inst, pin) == (f"spare_{group}_tie_{level}", TIES[level][1]):
                continue
            direction = macros.get(layout["masters"].get(inst), {"pins": {}})["pins"].get(pin)
            match = SPARE.match(inst) if inst in spares else None
            if direction == "OUTPUT":
                faults.append(f"tie net {net} is also driven by {inst} {pin}")
            elif not (match and match.group(1) == group and match.group(2).isdigit() and direction == "INPUT"):
                faults.append(f"tie net {net} loads {inst} {pin}, which is no spare input of group {group}")
    for net, inst, pin in layout["strays"]:
        if inst.startswith("spare_") or net in tie_nets:
            faults.append(f"net {net} connects {inst} {pin}, which is no component")

    # the flops' clocks, back to their roots
    clocks = {}
    for group, row in groups.items():
        leaves, roots = [], []
        for slot, name in sorted(members[group].items()):
            if not slot.isdigit() or "CLK" not in pins[name] or name in used:
                continue
            leaf = pins[name]["CLK"][0]
            if leaf in tie_nets:
                continue
            root_net, root_cell = clock_root(layout, leaf)
            root = unescape(root_cell) if root_cell else unescape(root_net)
            if leaf not in leaves:
                leaves.append(leaf)
            if root not in roots:
                roots.append(root)
            if root != row["clock"] and not fnmatch.fnmatchcase(root, row["clock"]) \
                    and unescape(root_net) != row["clock"]:
                faults.append(f"{name} is clocked from {root}, not from {row['clock']} of the plan")
        clocks[group] = (leaves, roots)

    return {"plan": plan, "cells": cells, "macros": macros, "layout": layout, "members": members,
            "used": used, "clocks": clocks, "tied": tied, "faults": faults}


def box(result, names):
    layout, macros = result["layout"], result["macros"]
    corners = []
    for name in names:
        spare = layout["spares"][name]
        width, height = macros.get(spare["master"], {"size": (0.0, 0.0)})["size"]
        if spare["orient"] not in UPRIGHT:
            width, height = height, width
        x, y = spare["x"] / layout["dbu"], spare["y"] / layout["dbu"]
        corners.append((x, y, x + width, y + height))
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[2] for c in corners), max(c[3] for c in corners))


def columns(rows, right):
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    return [" ".join(cell.rjust(width) if index in right else cell.ljust(width)
                     for index, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def table(result):
    layout, members, used = result["layout"], result["members"], result["used"]
    spares = layout["spares"]
    total = sum(len(names) for names in members.values())
    present = sum(1 for names in members.values() if names)
    lines = [f"spares of {layout['design']}: {total} cells in {present} groups", ""]

    # by group
    rows = [["group", "unit", "clock net", "from", "x0..x1 um", "y0..y1 um", "gates", "flops", "ties", "used"]]
    sums = Counter()
    for plan in result["plan"]:
        group = plan["group"]
        names = list(members[group].values())
        count = Counter()
        for name in names:
            macro = result["macros"].get(spares[name]["master"], {"pins": {}})
            if name.endswith(("_tie_hi", "_tie_lo")):
                count["ties"] += 1
            elif "CLK" in macro["pins"]:
                count["flops"] += 1
            else:
                count["gates"] += 1
            count["used"] += name in used
        sums.update(count)
        leaves, roots = result["clocks"].get(group, ([], []))
        where = ["absent", ""]
        if names:
            x0, y0, x1, y1 = box(result, names)
            where = [f"{x0:.2f}..{x1:.2f}", f"{y0:.2f}..{y1:.2f}"]
        rows.append([group, plan["unit"], " ".join(leaves) or "-", " ".join(roots) or "-", *where,
                     *(str(count[key]) for key in ("gates", "flops", "ties", "used"))])
    rows.append(["total", "", "", "", "", "", *(str(sums[key]) for key in ("gates", "flops", "ties", "used"))])
    if not used:
        rows = [row[:-1] for row in rows]
    lines += columns(rows, {6, 7, 8, 9})

    # by kind and tie level
    rows = [["kind", "master", "tie", "per group", "in layout"]]
    planned = Counter(result["cells"])
    planned.update({(master, "-"): 1 for master, _ in TIES.values()})
    placed = Counter(spares[name]["master"] for names in members.values() for name in names.values())
    for (master, tie), count in planned.items():
        rows.append([kind(master), master, tie, str(count), str(placed[master])])
    for level in TIES:
        rows.append(["inputs", f"on tie {level}", "", "", str(result["tied"][level])])
    rows.append(["total", "", "", str(sum(planned.values())), str(sum(placed.values()))])
    lines += [""] + columns(rows, {3, 4})

    if used:
        lines += ["", "used by a fix"]
        rows = []
        for name in sorted(used & set(spares)):
            nets = " ".join(f"{pin}={','.join(nets)}" for pin, nets in sorted(layout["pins"][name].items()))
            rows.append([name, spares[name]["master"], nets or "no nets"])
        lines += ["  " + line for line in columns(rows, set())] if rows else []
    return lines


def main():
    parser = argparse.ArgumentParser(prog="check_spares.py")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("plan", metavar="PLAN.csv")
    parser.add_argument("group", metavar="GROUP.csv")
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    parser.add_argument("--used", metavar="FILE")
    parser.add_argument("--report", metavar="OUT")
    arguments = parser.parse_args()
    try:
        result = check(arguments.def_file, arguments.plan, arguments.group, arguments.lefs, arguments.used)
    except InputError as error:
        message = f"check_spares: FAIL, {error}"
        if arguments.report and os.path.isdir(os.path.dirname(os.path.abspath(arguments.report))):
            with open(arguments.report, "w") as report:
                report.write(message + "\n")
        sys.exit(message)

    faults = result["faults"]
    level = result["layout"]["design"]
    lines = []
    if faults:
        plural = "" if len(faults) == 1 else "s"
        lines.append(f"check_spares: FAIL, {len(faults)} fault{plural} in the spares of {level} "
                     f"in {arguments.def_file}")
        lines += [f"check_spares: {fault}" for fault in faults]
        lines.append("")
    lines += table(result)
    if not faults:
        cells = sum(len(names) for names in result["members"].values())
        lines.append("")
        lines.append(f"check_spares: PASS, {len(result['plan'])} groups of {level} with {cells} spares as planned"
                     + (f", {len(result['used'])} used by a fix" if result["used"] else "")
                     + f" in {arguments.def_file}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        try:
            with open(arguments.report, "w") as report:
                report.write(text)
        except OSError as error:
            sys.exit(f"check_spares: FAIL, cannot write {arguments.report}: {error}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
