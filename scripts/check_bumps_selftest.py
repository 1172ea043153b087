#!/usr/bin/env python3
# check_bumps_selftest.py BUMPS.csv DEF SETUP.tcl
# Runs the bump check on the good table and layout, then on one bad copy of each kind, and fails
# unless the first passes and each bad copy fails with its own message.
import os
import re
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
table, def_file, setup = sys.argv[1:]
lines = open(table).read().splitlines()
rows = [line for line in lines if line and not line.startswith("#") and not line.startswith("bump,")]


def run(table_file, layout, with_setup=True):
    command = [sys.executable, os.path.join(here, "check_bumps.py"), table_file, layout] + ([setup] if with_setup else [])
    done = subprocess.run(command, capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def with_rows(change):
    kept = []
    for line in lines:
        if line in rows:
            line = change(line)
            if line is None:
                continue
        kept.append(line)
    return "\n".join(kept) + "\n"


def move(name, dx):
    def change(line):
        fields = line.split(",")
        if fields[0] == name:
            fields[4] = f"{float(fields[4]) + dx:.3f}"
        return ",".join(fields)
    return change


def swap_rail(name):
    def change(line):
        fields = line.split(",")
        if fields[0] == name:
            fields[1] = "VSS" if fields[1] == "VDD" else "VDD"
        return ",".join(fields)
    return change


def narrow_column(text, low, high):
    # the M9 straps between low and high um in x drawn 0.4 um wide
    def change(match):
        x = int(match.group(2)) / 1000
        return f"M9 400 + SHAPE{match.group(1)}( {match.group(2)} " if low < x < high else match.group(0)
    return re.sub(r"M9 2000 \+ SHAPE( \w+ )\( (\d+) ", change, text)


first = rows[0].split(",")
second = next(row.split(",") for row in rows if row.split(",")[2] == "1")
cases = [
    ("two bumps closer than the pitch", with_rows(move(second[0], -20.0)), None, "under the 50 um pitch"),
    ("a bump on the other rail's straps", with_rows(swap_rail(first[0])), None, "lands on no"),
    ("a landing too narrow for its pad", None, (float(first[4]) - 13, float(first[4]) + 13), "of its pad's width"),
    ("a rail without bumps", with_rows(lambda line: None if ",VSS," in line else line), None, "VSS has no bump"),
    ("a table of another die", "\n".join(re.sub(r"^# die \S+", "# die 1092.528", line) for line in lines) + "\n",
     None, "is not the layout's"),
    ("a layout without supply pins at the pads", None, "pins", "pins on M9 under"),
    ("a table edited by hand", "\n".join(lines[:1] + ["# edited"] + lines[1:]) + "\n", None, "is not what scripts/bump_plan.py"),
]

failures = 0
status, output = run(table, def_file)
print(f"good table and layout: {'passes' if status == 0 else 'FAILS'}")
if status != 0:
    print(output)
    failures += 1
with tempfile.TemporaryDirectory() as folder:
    for name, text, column, expected in cases:
        bad_table, bad_def = table, def_file
        if text is not None:
            bad_table = os.path.join(folder, "bumps.csv")
            open(bad_table, "w").write(text)
        if column == "pins":
            bad_def = os.path.join(folder, "layout.def")
            text = open(def_file).read()
            start, end = text.index("\nPINS "), text.index("\nEND PINS")
            open(bad_def, "w").write(text[:start] + text[start:end].replace("+ LAYER M9 ", "+ LAYER M8 ") + text[end:])
        elif column is not None:
            bad_def = os.path.join(folder, "layout.def")
            open(bad_def, "w").write(narrow_column(open(def_file).read(), *column))
        status, output = run(bad_table, bad_def, with_setup=name == "a table edited by hand")
        caught = status == 1 and expected in output
        print(f"{name}: {'fails as it must' if caught else 'NOT CAUGHT'}")
        for line in output.splitlines()[:2]:
            print(f"  {line}")
        failures += not caught
if failures:
    sys.exit(f"check_bumps_selftest: FAIL, {failures} cases")
print("check_bumps_selftest: PASS")
