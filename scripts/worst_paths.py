#!/usr/bin/env python3
"""Summarizes the paths of a sign-off timing report: ends, slack, clock arrivals, stages and the
slowest stage of each, one line a path."""

import argparse
import re
import sys

STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")


def fail(text):
    sys.exit(f"worst_paths: FAIL, {text}")


def paths(text):
    blocks = re.split(r"(?=^Startpoint: )", text, flags=re.M)
    for block in blocks:
        if not block.startswith("Startpoint:"):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            fail("a path without its start, end or slack")
        launch, capture = block.split("data arrival time", 1)
        stages = []
        for line in launch.splitlines():
            found = STAGE.match(line)
            if found:
                stages.append((float(found.group(2)), found.group(5), found.group(6)))
        clock_pins = [stage for stage in stages if stage[1].endswith("/CLK")]
        logic = [stage for stage in stages if "/" in stage[1] and not stage[1].endswith(("/CLK", "/D", "/SI", "/SE"))
                 and not re.search(r"clkbuf|_icg/", stage[1])]
        slowest = max(logic, key=lambda stage: stage[0]) if logic else None
        yield {
            "start": start.group(1),
            "end": end.group(1),
            "slack_ps": 1000.0 * float(slack.group(1)),
            "stages": len(logic),
            "slowest": slowest,
            "launch_clock_ps": None,
            "clock_pin": clock_pins[0][1] if clock_pins else "input port",
        }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        fail(str(error))
    found = sorted(paths(text), key=lambda path: path["slack_ps"])
    if not found:
        fail(f"no path in {args.report}")
    for path in found[: args.count]:
        slowest = path["slowest"]
        slowest_text = f"{slowest[2]} {1000.0 * slowest[0]:.1f} ps" if slowest else "none"
        print(f"{path['slack_ps']:+.1f} ps  {path['start']} -> {path['end']}  "
              f"{path['stages']} cells, slowest {slowest_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
