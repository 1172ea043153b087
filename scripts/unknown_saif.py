#!/usr/bin/env python3
"""Net activity of a window's activity file, keyed as the power runs key it."""

import re
import sys

NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")


def read_saif(path, scope=("ccl_tb", "dut")):
    nets = {}
    stack = []
    duration = None
    with open(path) as saif:
        for line in saif:
            line = line.rstrip("\n")
            match = NET.match(line)
            if match:
                path_names = [name for name in stack if name != "NET"]
                if tuple(path_names[: len(scope)]) != scope:
                    continue
                inside = path_names[len(scope):]
                name = match.group(1).replace("\\", "")
                nets["/".join(inside + [name])] = tuple(int(value) for value in match.groups()[1:])
            elif line.startswith("(INSTANCE "):
                stack.append(line.split()[1].replace("\\", ""))
            elif line == "(NET":
                stack.append("NET")
            elif line == ")":
                stack = stack[:-1]
            elif line.startswith("(DURATION "):
                duration = int(line.split()[1].rstrip(")"))
    return duration, nets


if __name__ == "__main__":
    duration, nets = read_saif(sys.argv[1])
    unknown = sum(value[2] for value in nets.values())
    total = sum(sum(value[:3]) for value in nets.values())
    print(duration, len(nets), f"{100.0 * unknown / total:.2f}")
