#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from each scan_in port to its scan_out port."""

import argparse
import re
import sys
from collections import defaultdict, deque

MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(CK)?INV")


def fail(message):
    sys.exit(f"scan_shift_trace: FAIL, {message}")


def net_name(text):
    text = text.strip()
    return text[:-1] if text.startswith("\\") and text.endswith(" ") else text


class Module:
    def __init__(self, name, body):
        self.name = name
        self.widths = {}
        self.ports = {}
        for kind, msb, lsb, name in DECLARATION.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            self.widths[name] = width
            if kind != "wire":
                self.ports[name] = (kind, width)
        self.instances = []
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            self.instances.append((cell, net_name(name + " "), CONNECTION.findall(connections)))
        if re.search(r"^\s*assign\s", body, re.M):
            fail(f"module {self.name} has assign statements, which the trace does not follow")


def expand(expression, width, module):
    """The nets of a connection, least significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = [net_name(part + " ") for part in expression[1:-1].split(",")]
        bits.reverse()
    elif expression == "":
        bits = [None]
    elif width > 1 and module.widths.get(expression, 1) == width:
        bits = [f"{expression}[{index}]" for index in range(width)]
    else:
        bits = [net_name(expression + " ")]
    if len(bits) != width:
        fail(f"a connection of {width} bits reads {expression[:60]}")
    return bits


def trace_module(module, blocks):
    """Returns [(length, inverted)] for every bit of scan_in, and the number of scan flops."""
    loads = defaultdict(list)
    outputs = {}
    flops = set()
    for cell, name, connections in module.instances:
        pins = {}
        for pin, expression in connections:
            if cell in blocks:
                bits = expand(expression, blocks[cell]["widths"].get(pin, 1), module)
                for index, net in enumerate(bits):
                    pins[f"{pin}[{index}]" if blocks[cell]["widths"].get(pin, 1) > 1 else pin] = net
            else:
                pins[pin] = net_name(expression + " ") if expression.strip() else None
        if SCAN_FLOP.match(cell):
            flops.add(name)
            loads[pins.get("SI")].append(("flop", name, None))
            outputs[name] = pins.get("QN")
        elif BUFFER.match(cell) or INVERTER.match(cell):
            loads[pins.get("A")].append(("inverter" if INVERTER.match(cell) else "buffer", name, None))
            outputs[name] = pins.get("Y")
        elif cell in blocks:
            for chain in range(len(blocks[cell]["chains"])):
                loads[pins.get(f"scan_in[{chain}]")].append(("block", name, (cell, chain)))
                outputs[(name, chain)] = pins.get(f"scan_out[{chain}]")

    direction, width = module.ports.get("scan_in", (None, 0))
    if direction != "input" or module.ports.get("scan_out", (None, 0))[1] != width:
        fail(f"module {module.name} has no scan_in and scan_out ports of equal width")

    chains = []
    chained = set()
    for chain in range(width):
        net = f"scan_in[{chain}]" if width > 1 else "scan_in"
        end = f"scan_out[{chain}]" if width > 1 else "scan_out"
        length = 0
        inverted = 0
        while True:
            # the next stage, through buffers and inverters
            targets = []
            seen = {(net, 0)}
            queue = deque([(net, 0)])
            while queue:
                current, parity = queue.popleft()
                if current == "scan_out" or (current or "").startswith("scan_out["):
                    targets.append(("port", current, None, parity))
                for kind, name, detail in loads.get(current, []):
                    if kind in ("buffer", "inverter"):
                        step = (outputs[name], parity ^ (kind == "inverter"))
                        if step[0] is not None and step not in seen:
                            seen.add(step)
                            queue.append(step)
                    else:
                        targets.append((kind, name, detail, parity))
            if len(targets) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _, _ in targets[:4]) or "nothing"
                fail(f"{module.name} chain {chain} after {length} stages (net {net}) reaches {found}")
            kind, name, detail, parity = targets[0]
            inverted ^= parity
            if kind == "port":
                if name != end:
                    fail(f"{module.name} chain {chain} ends at {name}")
                break
            if kind == "flop":
                if name in chained:
                    fail(f"{module.name} chain {chain} passes flop {name} a second time")
                chained.add(name)
                length += 1
                inverted ^= 1
                net = outputs[name]
            else:
                cell, block_chain = detail
                block_length, block_inverted = blocks[cell]["chains"][block_chain]
                length += block_length
                inverted ^= block_inverted
                net = outputs[(name, block_chain)]
            if net is None:
                fail(f"{module.name} chain {chain} stops at {name}, whose output is open")
        chains.append((length, inverted))

    # spare flops stand outside the chains until a fix uses one, and may then be stitched in
    flops -= {name for name in flops - chained if name.lstrip("\\").startswith("spare_")}
    if chained != flops:
        fail(f"{module.name} has {len(flops - chained)} scan flops on no chain, for example {sorted(flops - chained)[0]}")
    return chains, len(flops)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="the top's netlist last, blocks first")
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True, help="localparams for the testbench")
    args = parser.parse_args()

    blocks = {}
    for path in args.netlists:
        found = MODULE.findall(open(path).read())
        if not found:
            fail(f"no module in {path}")
        for name, _, body in found:
            module = Module(name, body)
            chains, flops = trace_module(module, blocks)
            blocks[name] = {"widths": {port: width for port, (_, width) in module.ports.items()}, "chains": chains,
                            "flops": flops}
            top = name

    # chains are listed for the top module; those of the blocks show in their lengths
    chains = blocks[top]["chains"]
    with open(args.report, "w") as report:
        for chain, (length, inverted) in enumerate(chains):
            report.write(f"chain {chain} length {length} inverted {inverted}\n")
        total = sum(length for length, _ in chains)
        report.write(f"{top}: {len(chains)} chains, {total} flops, {blocks[top]['flops']} of them outside blocks\n")
    with open(args.include, "w") as include:
        include.write(f"localparam int CHAINS = {len(chains)};\n")
        include.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length, _ in chains) + "};\n")
        include.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(bit) for _, bit in chains) + "};\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
