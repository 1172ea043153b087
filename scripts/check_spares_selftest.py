#!/usr/bin/env python3
# check_spares_selftest.py DEF PLAN.csv GROUP.csv LEF...
# Runs the spare check on the clean layout, then on one bad copy of each kind, and fails unless the
# first passes and each bad copy fails with its own message.
import os
import re
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
import check_spares  # noqa: E402

if len(sys.argv) < 5:
    sys.exit("usage: check_spares_selftest.py DEF PLAN.csv GROUP.csv LEF...")
def_file, plan, group_table, *lefs = sys.argv[1:]
try:
    text = open(def_file).read()
    groups = [row["group"] for row in check_spares.read_plan(plan)]
    macros = check_spares.read_lefs(lefs)
except (OSError, check_spares.InputError) as error:
    sys.exit(f"check_spares_selftest: FAIL, {error}")
if len(groups) < 2:
    sys.exit(f"check_spares_selftest: FAIL, {plan} plans fewer than two groups")
first, second = groups[0], groups[1]
nets_at = text.index("\nNETS ")


def run(layout, table=plan, used=None):
    command = [sys.executable, os.path.join(here, "check_spares.py"), layout, table, group_table, *lefs]
    if used:
        command += ["--used", used]
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def master(inst):
    return re.search(rf"\n\s*- {re.escape(inst)} (\S+) ", text).group(1)


def remove(layout, connection):
    if layout.count(connection) != 1:
        sys.exit(f"check_spares_selftest: FAIL, {connection} is not in {def_file} exactly once")
    return layout.replace(connection, "", 1)


def insert(layout, net, connection):
    found = re.search(rf"\n\s*- {re.escape(net)} ", layout[nets_at:])
    if not found:
        sys.exit(f"check_spares_selftest: FAIL, no net {net} in {def_file}")
    at = nets_at + found.end()
    return layout[:at] + connection + " " + layout[at:]


def drop_group(layout, group):
    name = re.escape(group)
    layout, cells = re.subn(rf"\n[ \t]*- spare_{name}_(?:\d+|tie_hi|tie_lo) [^\n]*", "", layout)
    layout, nets = re.subn(rf"\n[ \t]*- spare_{name}_(?:hi|lo) [^;]*;", "", layout)
    layout = re.sub(rf" \( spare_{name}_\d+ \S+ \)", "", layout)
    layout = re.sub(r"\nCOMPONENTS (\d+) ;", lambda match: f"\nCOMPONENTS {int(match.group(1)) - cells} ;", layout)
    return re.sub(r"\nNETS (\d+) ;", lambda match: f"\nNETS {int(match.group(1)) - nets} ;", layout)


def unfix(layout, inst):
    return re.sub(rf"(\n\s*- {re.escape(inst)} \S+ \+ )FIXED ", r"\1PLACED ", layout, count=1)


# the pieces the bad copies are made of
tie_net = re.search(rf"\n\s*- spare_{re.escape(first)}_hi ((?:\( \S+ \S+ \)\s*)+)", text)
tied = [pair for pair in re.findall(r"\( (\S+) (\S+) \)", tie_net.group(1) if tie_net else "")
        if pair[0] != f"spare_{first}_tie_hi"]
if not tied:
    sys.exit(f"check_spares_selftest: FAIL, no tie net spare_{first}_hi with a load in {def_file}")
tied_pin = f"( {tied[0][0]} {tied[0][1]} )"
functional = None
for statement in re.finditer(r"\n\s*- (\S+) ((?:\( \S+ \S+ \) ?)+)", text[nets_at:]):
    connections = re.findall(r"\( (\S+) (\S+) \)", statement.group(2))
    if statement.group(1).startswith("spare_") or any(inst == "PIN" for inst, _ in connections):
        continue
    loads = [(inst, pin) for inst, pin in connections
             if macros.get(master(inst), {"pins": {}})["pins"].get(pin) == "INPUT"]
    if len(connections) > 1 and loads:
        functional, load = statement.group(1), f"( {loads[0][0]} {loads[0][1]} )"
        break
if functional is None:
    sys.exit(f"check_spares_selftest: FAIL, no functional net with a cell input in {def_file}")
gate = f"spare_{first}_00"
output = next(pin for pin, direction in macros[master(gate)]["pins"].items() if direction == "OUTPUT")
driving = insert(text, functional, f"( {gate} {output} )")
plan_text = open(plan).read()
other_clock = re.sub(rf"^({re.escape(first)},[^,\n]*,)[^\n]*$", r"\1no_such_clock", plan_text, count=1, flags=re.M)

cases = [
    ("a planned group missing", drop_group(text, first), None, None, f"group {first} of the plan has no cells"),
    ("a spare input unconnected", remove(text, " " + tied_pin), None, None,
     f"{tied[0][0]} pin {tied[0][1]} is on no net"),
    ("an input on another group's tie net", insert(remove(text, " " + tied_pin), f"spare_{second}_hi", tied_pin),
     None, None, f"the tie net of group {second}"),
    ("an input on a functional net", insert(remove(text, " " + tied_pin), functional, tied_pin), None, None,
     f"is on functional net {functional}"),
    ("a spare output driving a net", driving, None, None, f"{gate} output {output} drives net {functional}"),
    ("a spare not FIXED", unfix(text, gate), None, None, f"{gate} is PLACED, not FIXED"),
    ("a tie net with a foreign load", insert(text, f"spare_{first}_lo", load), None, None,
     f"tie net spare_{first}_lo loads {load[2:-2]}, which is no spare input"),
    ("flops on a clock the plan does not name", None, other_clock, None, "not from no_such_clock of the plan"),
    ("a used list naming a cell that is no spare", None, None, load[2:-2].split()[0], "of the used list is no spare"),
    ("a used spare driving a net, listed as used", driving, None, gate, None),
    ("a used spare with an input on no net", remove(text, " " + tied_pin), None, tied[0][0],
     f"used {tied[0][0]} pin {tied[0][1]} is on no net"),
]

failures = 0
status, output_text = run(def_file)
print(f"clean layout: {'passes' if status == 0 else 'FAILS'}")
if status != 0:
    print(output_text)
    failures += 1
with tempfile.TemporaryDirectory() as folder:
    for name, layout, table, used, expected in cases:
        bad_def, bad_table, used_file = def_file, plan, None
        if layout is not None:
            bad_def = os.path.join(folder, "layout.def")
            open(bad_def, "w").write(layout)
        if table is not None:
            bad_table = os.path.join(folder, "spares.csv")
            open(bad_table, "w").write(table)
        if used is not None:
            used_file = os.path.join(folder, "used.txt")
            open(used_file, "w").write(used + "\n")
        status, output_text = run(bad_def, bad_table, used_file)
        lines = output_text.splitlines()
        if expected is None:
            caught = status == 0
            print(f"{name}: {'passes as it must' if caught else 'FAILS'}")
        else:
            caught = status == 1 and lines[0].startswith("check_spares: FAIL") \
                and any(expected in line for line in lines)
            print(f"{name}: {'fails as it must' if caught else 'NOT CAUGHT'}")
        for line in lines[:2] if expected is not None or not caught else lines[:6]:
            print(f"  {line}")
        failures += not caught
if failures:
    sys.exit(f"check_spares_selftest: FAIL, {failures} case{'' if failures == 1 else 's'} not as expected")
print(f"check_spares_selftest: PASS, the clean layout and {len(cases)} copies of {def_file}")
