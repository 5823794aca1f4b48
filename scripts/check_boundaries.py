#!/usr/bin/env python3
"""Check the registered boundaries between the top-level blocks of a hierarchical netlist.

Every path from a flop or block RAM output to a flop or block RAM input that
crosses from one instance of the top into another may hold one LUT in all,
counting both sides, and no carry, distributed-RAM read or other
combinational cell. Reset, enable and address pins count as inputs. Clock
nets, constants and the design's own pins are not boundaries.

A row of the known issues that names this check's step and a net, such as
| `boundaries-A` net `res_valid` |, allows that net's violation. The check
then fails on any other violation, and on an allowed net that no longer
violates.
"""

import argparse
import json
import re
import sys
import threading
from collections import defaultdict
from pathlib import Path

# launch and capture points, by cell type: (input ports, output ports); clock ports are left out
REGISTERS = {
    "TRELLIS_FF": (r"DI|M|CE|LSR", r"Q"),
    "DP16KD": (r"DI[AB]\d+|AD[AB]\d+|CE[AB]|OCE[AB]|WE[AB]|CS[AB]\d|RST[AB]", r"DO[AB]\d+"),
    "IDDRX1F": (r"D|RST", r"Q\d"),
    "IDDRX2F": (r"D|RST|ALIGNWD", r"Q\d"),
    "ODDRX1F": (r"D\d|RST", r""),
    "ODDRX2F": (r"D\d|RST", r""),
}
CLOCK_PORTS = re.compile(r"CLK|CLKA|CLKB|WCK|SCLK|ECLK|ECLKI|CLKI|CLKFB")

# combinational cells, by type: (kind reported, input ports, output ports); a LUT4 is the one allowed level
COMBINATIONAL = {
    "LUT4": ("LUT", r"[ABCD]", r"Z"),
    "CCU2C": ("carry", r"[ABCD][01]|CIN", r"S[01]|COUT"),
    "PFUMX": ("wide multiplexer", r"ALUT|BLUT|C0", r"Z"),
    "L6MUX21": ("wide multiplexer", r"D[01]|SD", r"Z"),
    "TRELLIS_DPR16X4": ("distributed-RAM read", r"RAD\d", r"DO\d"),
    "$_TBUF_": ("tristate buffer", r"A|E", r"Y"),
}
# the write side of a distributed RAM captures like a register, and its contents launch
RAM_WRITE_PORTS = re.compile(r"DI\d|WAD\d|WRE")


class NetlistError(Exception):
    pass


def read_allowances(path, step):
    """Nets whose violation a row of the known issues allows for this step."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise NetlistError(f" cannot read {path}: {error.strerror}")
    nets = re.findall(rf"^\| `{re.escape(step)}` net `([^`]+)` \|", text, re.M)
    if len(set(nets)) != len(nets):
        raise NetlistError(f" {path}: a net is named twice for {step}")
    return set(nets)


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        root = item
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(item, item) != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


class Design:
    """The netlist flattened in memory, with every leaf cell tagged by its instance of the top."""

    def __init__(self, path, top):
        netlist = json.loads(Path(path).read_text())
        self.modules = netlist["modules"]
        if top is None:
            tops = [name for name, module in self.modules.items()
                    if int(str(module.get("attributes", {}).get("top", "0")), 2)]
            if len(tops) != 1:
                raise NetlistError(f" {path}: expected one top module, found {tops}")
            top = tops[0]
        if top not in self.modules:
            raise NetlistError(f" {path}: no module {top}")
        self.top = top
        self.bits = UnionFind()
        self.next_bit = 1 + max((bit for module in self.modules.values()
                                 for net in module.get("netnames", {}).values()
                                 for bit in net["bits"] if isinstance(bit, int)), default=0)
        self.cells = []
        self.blocks = set()
        self.names = {}
        top_module = self.modules[top]
        # a bit takes the name of the narrowest net of the top that carries it
        for name, net in sorted(top_module.get("netnames", {}).items(), key=lambda item: len(item[1]["bits"])):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, (name, index, len(net["bits"])))
        self.pins = {bit for port in top_module.get("ports", {}).values() for bit in port["bits"]
                     if isinstance(bit, int)}
        self.expand(top, "", None, {})

    def is_design_module(self, kind):
        module = self.modules.get(kind)
        if module is None:
            return False
        attributes = module.get("attributes", {})
        return not any(int(str(attributes.get(key, "0")), 2) for key in ("blackbox", "whitebox"))

    def expand(self, module_name, prefix, block, bit_map):
        module = self.modules[module_name]

        def global_bit(bit):
            if not isinstance(bit, int):
                return bit
            if bit not in bit_map:
                if not prefix:
                    bit_map[bit] = bit
                else:
                    bit_map[bit] = self.next_bit
                    self.next_bit += 1
            return bit_map[bit]

        for name, cell in module["cells"].items():
            if cell["type"] == "$scopeinfo":
                continue
            connections = {port: [global_bit(bit) for bit in bits] for port, bits in cell["connections"].items()}
            if self.is_design_module(cell["type"]):
                child_block = block if block is not None else name
                self.blocks.add(child_block)
                child = self.modules[cell["type"]]
                child_map = {}
                for port, info in child["ports"].items():
                    for local, outer in zip(info["bits"], connections.get(port, [])):
                        if not isinstance(local, int) or not isinstance(outer, int):
                            continue
                        if local in child_map:
                            # a port bit that another port already named: a feed-through
                            self.bits.union(child_map[local], outer)
                        else:
                            child_map[local] = outer
                self.expand(cell["type"], f"{prefix}{name}.", child_block, child_map)
            else:
                self.cells.append((f"{prefix}{name}", cell["type"], block, connections,
                                   cell.get("port_directions", {})))

    def finish(self):
        """Driver and users of every bit, on the merged bit numbers."""
        find = self.bits.find
        self.driver = {}
        self.users = defaultdict(list)
        self.clocks = set()
        for index, (name, kind, block, connections, directions) in enumerate(self.cells):
            for port, bits in connections.items():
                for position, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    bit = find(bit)
                    if directions.get(port) == "output":
                        if bit in self.driver:
                            raise NetlistError(f" bit {self.net_name(bit)} has two drivers, "
                                     f"{self.cells[self.driver[bit][0]][0]} and {name}")
                        self.driver[bit] = (index, port, position)
                    else:
                        self.users[bit].append((index, port, position))
                        if CLOCK_PORTS.fullmatch(port):
                            self.clocks.add(bit)
        self.pins = {find(bit) for bit in self.pins}
        merged = {}
        for bit, name in sorted(self.names.items(), key=lambda item: item[1][2]):
            merged.setdefault(find(bit), name)
        self.names = merged

    def net_name(self, bit):
        name, index, width = self.names.get(bit, (f"bit {bit}", 0, 1))
        return name if width == 1 else f"{name}[{index}]"


def port_list(connections, pattern):
    return [(port, position, bit) for port, bits in connections.items() if pattern and re.fullmatch(pattern, port)
            for position, bit in enumerate(bits)]


class Paths:
    """Deepest paths back to the launch points and on to the capture points of a bit.

    A path is (LUT levels, other kinds of cell met, the cell at its far end), and the deepest one is kept
    with the kinds of every path merged in.
    """

    def __init__(self, design):
        self.design = design
        self.back_memo = {}
        self.forward_memo = {}

    def back(self, bit):
        """Deepest path from a launch point to bit, or None when only pins and constants drive it."""
        if not isinstance(bit, int):
            return None
        bit = self.design.bits.find(bit)
        if bit in self.back_memo:
            return self.back_memo[bit]
        self.back_memo[bit] = None
        if bit not in self.design.driver:
            return None
        index, _, _ = self.design.driver[bit]
        name, kind, _, connections, _ = self.design.cells[index]
        result = None
        if kind in REGISTERS:
            result = (0, frozenset(), name)
        elif kind in COMBINATIONAL:
            label, inputs, _ = COMBINATIONAL[kind]
            if kind == "TRELLIS_DPR16X4":
                result = (0, frozenset([label]), name)
            for _, _, source in port_list(connections, inputs):
                found = self.back(source)
                if found is not None:
                    result = merge(result, step(found, kind))
        else:
            result = (0, frozenset([f"{kind} output, not a flop"]), name)
        self.back_memo[bit] = result
        return result

    def forward(self, bit):
        """Capture blocks reached from bit, each with its deepest path."""
        bit = self.design.bits.find(bit)
        if bit in self.forward_memo:
            return self.forward_memo[bit]
        self.forward_memo[bit] = {}
        reached = {}
        for index, port, _ in self.design.users.get(bit, []):
            for block, found in self.through(index, port).items():
                reached[block] = merge(reached.get(block), found)
        self.forward_memo[bit] = reached
        return reached

    def through(self, index, port):
        """Capture blocks reached through one input pin of a cell."""
        name, kind, block, connections, _ = self.design.cells[index]
        if CLOCK_PORTS.fullmatch(port):
            return {}
        if kind in REGISTERS:
            return {block: (0, frozenset(), name)} if re.fullmatch(REGISTERS[kind][0], port) else {}
        if kind == "TRELLIS_DPR16X4" and RAM_WRITE_PORTS.fullmatch(port):
            return {block: (0, frozenset(), name)}
        if kind not in COMBINATIONAL:
            return {block: (0, frozenset([f"{kind} input, not a flop"]), name)}
        _, inputs, outputs = COMBINATIONAL[kind]
        if not re.fullmatch(inputs, port):
            return {}
        reached = {}
        for _, _, out in port_list(connections, outputs):
            if isinstance(out, int):
                for target, found in self.forward(out).items():
                    reached[target] = merge(reached.get(target), step(found, kind))
        return reached


def step(path, kind):
    """A path one cell longer."""
    levels, kinds, end = path
    if kind == "LUT4":
        return (levels + 1, kinds, end)
    return (levels, kinds | {COMBINATIONAL[kind][0]}, end)


def merge(first, second):
    if first is None:
        return second
    deeper = first if first[0] >= second[0] else second
    return (deeper[0], first[1] | second[1], deeper[2])


def check(design):
    """Every bit that leaves its block, with its deepest path from launch to capture."""
    paths = Paths(design)
    crossings = {}
    for bit, users in design.users.items():
        if bit in design.clocks or bit not in design.driver:
            continue
        source_block = design.cells[design.driver[bit][0]][2]
        other = [user for user in users if design.cells[user[0]][2] != source_block]
        if not other:
            continue
        launched = paths.back(bit)
        if launched is None:
            continue
        captured = {}
        for index, port, _ in other:
            for block, found in paths.through(index, port).items():
                captured[block] = merge(captured.get(block), found)
        if captured:
            crossings[bit] = (source_block, launched, captured)
    return crossings


def block_name(block):
    return block if block is not None else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="hierarchical JSON netlist from flow/synth.tcl")
    parser.add_argument("--top", help="top module (default: the one marked top)")
    parser.add_argument("--known-issues", help="known-issues table whose rows may allow a net's violation")
    parser.add_argument("--step", help="the name under which that table lists this check")
    args = parser.parse_args()
    if (args.known_issues is None) != (args.step is None):
        raise NetlistError(" --known-issues and --step go together")
    allowed = read_allowances(args.known_issues, args.step) if args.step else set()

    design = Design(args.netlist, args.top)
    if len(design.blocks) < 2:
        raise NetlistError(f" {args.netlist}: {len(design.blocks)} block instances under {design.top}, "
                 "so the netlist is not hierarchical")
    design.finish()
    crossings = check(design)

    # one line per net of the top and direction
    nets = defaultdict(list)
    for bit, (source, launched, captured) in crossings.items():
        name = design.names.get(bit, (f"bit {bit}", 0, 1))[0]
        targets = tuple(sorted(block_name(block) for block in captured))
        nets[(block_name(source), name, targets)].append((launched, captured))
    violations = 0
    excused = set()
    for (source, name, targets), found in sorted(nets.items()):
        worst = None
        kinds = set()
        bad = 0
        for launched, captured in found:
            after = None
            for path in captured.values():
                after = merge(after, path)
            depth = launched[0] + after[0]
            if depth > 1 or launched[1] or after[1]:
                bad += 1
                kinds |= launched[1] | after[1]
                if worst is None or depth > worst[0]:
                    worst = (depth, launched, after)
        if not bad:
            continue
        violations += 1
        depth, launched, after = worst
        extra = f", with {', '.join(sorted(kinds))}" if kinds else ""
        line = (f"{name} ({bad} of {len(found)} bits) from {source} to {', '.join(targets)}: "
                f"{depth} LUT level{'s' if depth != 1 else ''} ({launched[0]} before the boundary, {after[0]} after)"
                f"{extra}; deepest from {launched[2]} to {after[2]}")
        if name in allowed:
            excused.add(name)
            print(f"known miss: {line}, allowed by `{args.step}` net `{name}` in {args.known_issues}")
        else:
            print(f"check_boundaries: {line}")
    print(f"check_boundaries: {len(nets)} boundary nets ({len(crossings)} bits) between {len(design.blocks)} "
          f"blocks of {design.top}, {violations} violations")

    # an allowance whose net passes fails too, so that its row leaves the known issues
    stale = sorted(allowed - excused)
    for name in stale:
        print(f"check_boundaries: `{args.step}` net `{name}` in {args.known_issues} allows a violation that "
              "is not there, so the row must go")
    if args.step:
        print(f"check_boundaries: {len(excused)} of {violations} violations allowed by {args.known_issues}, "
              f"{len(stale)} allowances without a violation")
    return 1 if violations > len(excused) or stale else 0


def run(outcome):
    try:
        outcome.append(main())
    except NetlistError as error:
        print(f"check_boundaries: {error}")
        outcome.append(1)


if __name__ == "__main__":
    # the deepest cones recurse far beyond Python's default stack
    sys.setrecursionlimit(1_000_000)
    threading.stack_size(1 << 29)
    outcome = []
    worker = threading.Thread(target=run, args=(outcome,))
    worker.start()
    worker.join()
    # a crash in the worker leaves no outcome, and fails
    sys.exit(outcome[0] if outcome else 1)
