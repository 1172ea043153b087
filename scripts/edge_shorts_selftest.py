#!/usr/bin/env python3
# edge_shorts_selftest.py ORIGINAL.lef COPY.lef BLOCK.def TOP.def LEF...
# Runs the edge check on the clean layout, then on bad copies, and fails unless the first passes and
# each bad copy fails with its own message.
import os
import re
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
if len(sys.argv) < 6:
    sys.exit("usage: edge_shorts_selftest.py ORIGINAL.lef COPY.lef BLOCK.def TOP.def LEF...")
original, copy, block_def, top_def, *lefs = sys.argv[1:]
try:
    block_text = open(block_def).read()
    top_text = open(top_def).read()
    macro = re.search(r"^\s*MACRO\s+(\S+)", open(original).read(), re.M)
except OSError as error:
    sys.exit(f"edge_shorts_selftest: FAIL, {error}")
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block_text, re.M)
if not macro or not die:
    sys.exit(f"edge_shorts_selftest: FAIL, no MACRO in {original} or no DIEAREA in {block_def}")
macro = macro.group(1)
die = [int(value) for value in die.groups()]


def run(block, top):
    command = ["openroad", "-threads", "1", "-python", "-no_splash", "-exit", os.path.join(here, "edge_shorts.py"),
               original, copy, block, top, *lefs]
    done = subprocess.run(command, capture_output=True, text=True)
    lines = [line for line in (done.stdout + done.stderr).splitlines() if not line.startswith("[INFO")]
    return done.returncode, lines


def section(text, name):
    start = text.index(f"\n{name} ")
    return start, text.index(f"\nEND {name}", start)


# a supply strap of the block that ends below its outline
start, end = section(block_text, "SPECIALNETS")
strap = None
for found in re.finditer(r"\bM5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( \2 (-?\d+) \)", block_text[start:end]):
    if min(int(found.group(3)), int(found.group(4))) < die[1]:
        strap = int(found.group(1)), int(found.group(2)), min(int(found.group(3)), int(found.group(4)))
        break
if not strap:
    sys.exit(f"edge_shorts_selftest: FAIL, {block_def} has no M5 strap that starts below its outline")
strap_width, strap_x, strap_y = strap[0], strap[1] - die[0], strap[2] - die[1]

# one copy placed unturned, and a signal wire of the top on M5 moved onto that strap end or beside it
placed = re.search(rf"\n\s*- (\S+) {re.escape(macro)} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ", top_text)
if not placed:
    sys.exit(f"edge_shorts_selftest: FAIL, {top_def} places no {macro} unturned")
x = int(placed.group(2)) + strap_x
y = int(placed.group(3)) + strap_y
start, end = section(top_text, "NETS")
wire = re.search(r"(\+ ROUTED|NEW) M5 \( -?\d+ -?\d+ \) \( \* -?\d+ \)", top_text[start:end])
if not wire:
    sys.exit(f"edge_shorts_selftest: FAIL, {top_def} has no vertical M5 wire")
wire_start, wire_end = start + wire.start(), start + wire.end()
net = re.findall(r"\n\s*- (\S+)", top_text[start:wire_start])[-1]


def moved_to(wire_x):
    return top_text[:wire_start] + f"{wire.group(1)} M5 ( {wire_x} {y - 200} ) ( * {y + 10} )" + top_text[wire_end:]


# a 24 nm wire with 12 nm of clearance to the strap
beside = x + strap_width // 2 + 24

# the top without its supply section
start, end = section(top_text, "SPECIALNETS")
unsupplied_top = top_text[:start] + top_text[end + len("\nEND SPECIALNETS"):]

# the block without its supply wiring
start, end = section(block_text, "SPECIALNETS")
bare_block = block_text[:start] + re.sub(r"\n\s*\+ ROUTED [^;]*", " ", block_text[start:end]) + block_text[end:]

failures = 0
status, output = run(block_def, top_def)
print(f"clean layout: {'passes' if status == 0 else 'FAILS'}")
for line in [line for line in output if line.startswith("edge check:")] if status == 0 else output:
    print(f"  {line}")
failures += status != 0
with tempfile.TemporaryDirectory() as folder:
    onto_path = os.path.join(folder, "onto.def")
    open(onto_path, "w").write(moved_to(x))
    beside_path = os.path.join(folder, "beside.def")
    open(beside_path, "w").write(moved_to(beside))
    unsupplied_top_path = os.path.join(folder, "unsupplied.def")
    open(unsupplied_top_path, "w").write(unsupplied_top)
    bare_block_path = os.path.join(folder, "block.def")
    open(bare_block_path, "w").write(bare_block)
    cases = [
        (f"{net} moved onto the strap end at ({x / 1000:.3f} {y / 1000:.3f})", block_def, onto_path,
         f"SHORT {net} M5"),
        (f"{net} moved to 0.012 um beside that strap end", block_def, beside_path, f"SPACING 0.012 um {net} M5"),
        ("a block without supply wiring", bare_block_path, top_def, "draws nothing past its outline"),
        ("a top layout without its SPECIALNETS section", block_def, unsupplied_top_path, "has no SPECIALNETS section"),
        ("a missing top layout", block_def, os.path.join(folder, "missing.def"), "FAIL, no "),
    ]
    for name, block, top, expected in cases:
        status, output = run(block, top)
        caught = status == 1 and any(expected in line for line in output)
        print(f"{name}: {'fails as it must' if caught else 'NOT CAUGHT'}")
        for line in [line for line in output if expected in line][:1] or output[-2:]:
            print(f"  {line}")
        failures += not caught
if failures:
    sys.exit(f"edge_shorts_selftest: FAIL, {failures} cases")
print("edge_shorts_selftest: PASS")
