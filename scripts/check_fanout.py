#!/usr/bin/env python3
"""Fail when a flip-flop of a Yosys JSON netlist, or a named input port, drives more loads than a limit."""

import argparse
import json
import re
import sys
from collections import defaultdict


def flop_names(module):
    """Name every flip-flop by its register: the net on its Q pin that the cell was named after."""
    candidates = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if not isinstance(bit, str):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                candidates.setdefault(bit, []).append((name, label))
    names = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        bit = cell["connections"]["Q"][0]
        base = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)
        labels = [label for name, label in candidates.get(bit, []) if name == base]
        names[bit] = labels[0] if labels else base + "?"
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="JSON netlist written by synth_ecp5")
    parser.add_argument("--top", help="top module (default: the one marked top)")
    parser.add_argument("--limit", type=int, default=48, help="most loads allowed on one driver")
    parser.add_argument("--port", action="append", default=[],
                        help="input port whose load is held to the limit too (repeatable)")
    parser.add_argument("--match", help="also list every flip-flop whose net name matches this pattern")
    parser.add_argument("--list", type=int, default=40, help="rows of the table of largest drivers")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    modules = design["modules"]
    top = args.top or next((name for name, module in modules.items()
                            if int(module.get("attributes", {}).get("top", "0"), 2)), None)
    if top not in modules:
        sys.exit(f"check_fanout: no top module {top!r} in {args.netlist}")
    module = modules[top]
    names = flop_names(module)

    # a load is a cell input pin or an output port bit of the top module
    loads = defaultdict(int)
    flops = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            direction = directions.get(port)
            if direction is None:
                sys.exit(f"check_fanout: cell {cell_name} has no direction for port {port}")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "input":
                    loads[bit] += 1
                elif cell["type"] == "TRELLIS_FF" and port == "Q":
                    flops[bit] = cell_name

    inputs = {}
    for port_name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, str):
                continue
            label = port_name if len(port["bits"]) == 1 else f"{port_name}[{index}]"
            if port["direction"] == "output":
                loads[bit] += 1
            else:
                inputs[bit] = label

    if not flops:
        sys.exit(f"check_fanout: no TRELLIS_FF in {top}; is this a synth_ecp5 netlist?")
    for wanted in args.port:
        if not any(label == wanted or label.startswith(wanted + "[") for label in inputs.values()):
            sys.exit(f"check_fanout: no input port {wanted} in {top}")

    drivers = [(loads[bit], names[bit], "ff") for bit in flops]
    drivers += [(loads[bit], label, "port") for bit, label in inputs.items()]
    drivers.sort(key=lambda row: (-row[0], row[1]))

    print(f"{'loads':>6}  {'kind':<4}  driver")
    for count, label, kind in drivers[:args.list]:
        print(f"{count:>6}  {kind:<4}  {label}")
    if args.match:
        pattern = re.compile(args.match)
        print(f"\nflip-flops matching {args.match}:")
        for count, label, kind in sorted(drivers, key=lambda row: row[1]):
            if kind == "ff" and pattern.search(label):
                print(f"{count:>6}  {label}")

    held = set(args.port)
    over = [row for row in drivers if row[0] > args.limit
            and (row[2] == "ff" or row[1] in held or row[1].split("[")[0] in held)]
    print(f"\ncheck_fanout: {len(flops)} flip-flops in {top}, {len(over)} drivers over {args.limit} loads")
    for count, label, kind in over:
        print(f"check_fanout: OVER {count} {kind} {label}")
    print(f"check_fanout: {'FAIL' if over else 'PASS'}")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
