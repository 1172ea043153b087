#!/usr/bin/env python3
"""Macro enables and gated clocks from the end of a threshold refresh to the next swath or table access."""

import argparse
import re
import sys
from collections import defaultdict

MACRO_PINS = {
    "fakeregfile_64x64": {"enable": ["ren_in", "wen_in"], "clock": ["rclk", "wclk"]},
    "fakeregfile_128x64": {"enable": ["ren_in", "wen_in"], "clock": ["rclk", "wclk"]},
    "fakeram7_64x28": {"enable": ["ce_in", "we_in"], "clock": ["clk"]},
}
REFRESH_PORT = "sts_refresh_busy"
REQUEST_PORT = "ctl_refresh"
START_PORTS = ["ctl_swath", "tab_req"]
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def instances(path, cell_types):
    text = open(path).read()
    return [(cell, name) for cell, name in INSTANCE.findall(text) if cell in cell_types]


def reference(name):
    return name + " " if name.startswith("\\") else name


def plain(name):
    return name[1:] if name.startswith("\\") else name


def write_probe(args):
    slices = [name for _, name in instances(args.top, {"ccl_slice"})]
    macros = instances(args.slice, set(MACRO_PINS))
    if not slices or not macros:
        sys.exit(f"sram_idle: found {len(slices)} slices in {args.top} and {len(macros)} macros in {args.slice}")
    signals = []
    for slice_name in slices:
        base = f"ccl_tb.dut.{reference(slice_name)}"
        signals += [f"{base}.{port}" for port in [REQUEST_PORT, REFRESH_PORT] + START_PORTS]
        for cell, macro in macros:
            pins = MACRO_PINS[cell]["enable"] + MACRO_PINS[cell]["clock"]
            signals += [f"{base}.{reference(macro)}.{pin}" for pin in pins]
    with open(args.output, "w") as out:
        out.write("`timescale 1ns/1ps\n\nmodule sram_probe;\n\n  string file;\n\n  initial\n")
        out.write('    if ($value$plusargs("sram_vcd=%s", file)) begin\n      $dumpfile(file);\n')
        out.write("      $dumpvars(0,\n        " + ",\n        ".join(signals) + ");\n    end\n\nendmodule\n")
    print(f"sram_idle: probe of {len(slices)} slices with {len(macros)} macros each, {len(signals)} signals")


def read_vcd(path):
    """Returns {scopes and name: [(time in ps, value)]} for every one-bit variable, and the last time."""
    names = {}
    scope = []
    changes = defaultdict(list)
    time = 0
    scale = None
    units = {"fs": 0.001, "ps": 1, "ns": 1000, "us": 1e6}
    with open(path) as vcd:
        for line in vcd:
            word = line.split()
            if not word:
                continue
            if word[0] == "$timescale":
                text = line
                while "$end" not in text:
                    text += next(vcd)
                found = re.search(r"(\d+)\s*(fs|ps|ns|us)", text)
                if not found:
                    sys.exit(f"sram_idle: unknown timescale in {path}")
                scale = int(found.group(1)) * units[found.group(2)]
            elif word[0] == "$scope":
                scope.append(plain(word[2]))
            elif word[0] == "$upscope":
                scope.pop()
            elif word[0] == "$var":
                if word[2] != "1":
                    sys.exit(f"sram_idle: {word[4]} is {word[2]} bits wide, expected one")
                names.setdefault(word[3], []).append(tuple(scope + [plain(word[4])]))
            elif line[0] == "#":
                if scale is None:
                    sys.exit(f"sram_idle: no timescale in {path}")
                time = round(int(line[1:]) * scale)
            elif line[0] in "01xXzZ" and len(word) == 1:
                for name in names.get(line[1:].strip(), []):
                    changes[name].append((time, line[0].lower()))
    return changes, time


def value_at(trace, time):
    """The value after every change at or before time."""
    value = "x"
    for when, new in trace:
        if when > time:
            break
        value = new
    return value


def rises(trace):
    return [when for (when, new), (_, before) in zip(trace[1:], trace) if new == "1" and before == "0"]


def refresh_ends(request, busy):
    """Falls of the busy flag after a refresh request, which leaves out its power-up value."""
    ends = []
    requests = rises(request)
    for (when, new), (_, before) in zip(busy[1:], busy):
        if new == "0" and before == "1" and any(t < when and (not ends or t > ends[-1]) for t in requests):
            ends.append(when)
    return ends


def check(args):
    changes, last_time = read_vcd(args.vcd)
    slices = defaultdict(dict)
    for parts, trace in changes.items():
        if len(parts) < 4 or parts[:2] != ("ccl_tb", "dut"):
            continue
        slices[parts[2]]["/".join(parts[3:])] = trace
    if not slices:
        sys.exit(f"sram_idle: no slice signal in {args.vcd}")

    intervals = 0
    checked_ps = 0
    faults = []
    unchecked = []
    for slice_name in sorted(slices):
        signals = slices[slice_name]
        missing = [port for port in [REQUEST_PORT, REFRESH_PORT] + START_PORTS if port not in signals]
        macro_pins = {pin for pin in signals if "/" in pin}
        if missing or not macro_pins:
            sys.exit(f"sram_idle: {slice_name} lacks {missing or 'macro pins'} in {args.vcd}")
        ends = refresh_ends(signals[REQUEST_PORT], signals[REFRESH_PORT])
        if not ends:
            unchecked.append(slice_name)
        starts = sorted(t for port in START_PORTS for t in rises(signals[port]))
        for end in ends:
            later = [t for t in starts if t > end]
            stop = later[0] if later else last_time
            intervals += 1
            checked_ps += stop - end
            if args.verbose:
                print(f"sram_idle: {slice_name} from {end / 1000:.3f} to {stop / 1000:.3f} ns")
            for pin in sorted(macro_pins):
                trace = signals[pin]
                kind = "clock" if pin.rsplit("/", 1)[1] in ("rclk", "wclk", "clk") else "enable"
                start_value = value_at(trace, end)
                if kind == "enable" and start_value != "0":
                    faults.append((slice_name, pin, end, start_value))
                if kind == "clock" and start_value not in "01":
                    faults.append((slice_name, pin, end, start_value))
                for when, value in trace:
                    if end < when < stop and value != "0":
                        faults.append((slice_name, pin, when, value))
                        break

    for slice_name, pin, when, value in faults[:20]:
        print(f"sram_idle: {slice_name}/{pin} is {value} at {when / 1000:.3f} ns after a refresh")
    print(f"FIGURE sram_idle_slices {len(slices)}")
    print(f"FIGURE sram_idle_intervals {intervals}")
    print(f"FIGURE sram_idle_checked_ns {checked_ps / 1000:.1f}")
    print(f"FIGURE sram_idle_faults {len(faults)}")
    if unchecked:
        print(f"sram_idle: FAIL, no refresh to check in {', '.join(unchecked)}")
        return 1
    if faults:
        print("sram_idle: FAIL")
        return 1
    print("sram_idle: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    probe = steps.add_parser("probe")
    probe.add_argument("--slice", required=True, help="slice netlist")
    probe.add_argument("--top", required=True, help="top netlist")
    probe.add_argument("-o", "--output", required=True)
    vcd = steps.add_parser("check")
    vcd.add_argument("vcd")
    vcd.add_argument("-v", "--verbose", action="store_true", help="list the intervals")
    args = parser.parse_args()
    if args.step == "probe":
        write_probe(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
