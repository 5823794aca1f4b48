#!/usr/bin/env python3
"""List every clock crossing of a routed netlist and check it against the documented list.

A crossing is a register, RAM or I/O cell input whose fan-in cone, traced
back through combinational cells, starts at a register of another clock, a
PLL lock output or a pin. Each one must match a row of flow/crossings.csv,
land in the synchronizer cell that row names, and, where the row gives a
bound, arrive within it after routing.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

# clock nets of mildew_top and their domains
DOMAINS = {
    "clk_25m": "osc",
    "rx_eclk": "rx_eclk",
    "rx_sclk": "rx",
    "tx_eclk": "tx_eclk",
    "tx_sclk": "tx",
    "sdram_ctrl_clk": "sdram",
    "sdram_out_clk": "sdram_out",
    "core_clk": "core",
}

# estimates for the path sum where nextpnr's report gives only routing delays
CLOCK_TO_OUT_NS = 0.5
LOGIC_LEVEL_NS = 0.2

# sequential ports: cell type -> list of (clock port, input ports pattern, output ports pattern)
SEQUENTIAL = {
    "TRELLIS_FF": [("CLK", r"DI|M|CE|LSR", r"Q")],
    "DP16KD": [("CLKA", r"DIA\d+|ADA\d+|CEA|OCEA|WEA|CSA\d|RSTA", r"DOA\d+"),
               ("CLKB", r"DIB\d+|ADB\d+|CEB|OCEB|WEB|CSB\d|RSTB", r"DOB\d+")],
    "IOLOGIC": [("CLK", r"TXDATA\d|TSDATA\d|CE|LSR|MOVE|LOADN|DIRECTION", r"RXDATA\d|CFLAG")],
    "SIOLOGIC": [("CLK", r"TXDATA\d|TSDATA\d|CE|LSR|MOVE|LOADN|DIRECTION", r"RXDATA\d|CFLAG")],
    "TRELLIS_RAMW": [("WCK", r"A0|B0|C0|D0|A1|B1|C1|D1", r"")],
}
# a distributed RAM read is combinational in its address and sequential in its contents
RAM_WRITE_PORTS = re.compile(r"WCK|WRE|WAD\d|WD|WD\d")
SYNCHRONIZERS = {"cdc_sync", "cdc_pulse", "reset_sync", "cdc_fifo", "cdc_reset_handshake"}


def clock_domain(net_name):
    base = net_name.replace("$glbnet$", "")
    return DOMAINS.get(base)


class Netlist:
    def __init__(self, path):
        netlist = json.loads(Path(path).read_text())
        modules = list(netlist["modules"].values())
        if len(modules) != 1:
            sys.exit("check_crossings: expected one flattened module in the routed netlist")
        module = modules[0]
        self.cells = module["cells"]
        self.net_name = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_name or name.startswith("$glbnet$")):
                    self.net_name[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)

    def bit(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None


def source_clock(netlist, cell_name, port):
    """Clock domain of a sequential output, or None if the output is combinational."""
    cell = netlist.cells[cell_name]
    kind = cell["type"]
    if kind == "TRELLIS_COMB" and port in ("F", "OFX") and "WCK" in cell["connections"] \
            and cell.get("parameters", {}).get("MODE") == "DPRAM":
        clock = netlist.bit(cell_name, "WCK")
        return netlist.net_name.get(clock, "?") if clock is not None else None
    for clock_port, _, outputs in SEQUENTIAL.get(kind, []):
        if outputs and re.fullmatch(outputs, port):
            clock = netlist.bit(cell_name, clock_port)
            return netlist.net_name.get(clock, "?") if clock is not None else "unclocked"
    if kind == "EHXPLLL" and port == "LOCK":
        return "pll_lock"
    if kind == "TRELLIS_IO":
        return "pin"
    return None


def cone(netlist, bit, delays, memo, depth=0):
    """Map of source clock -> (delay ns, source cell, logic levels) for everything feeding bit."""
    if bit in memo:
        return memo[bit]
    memo[bit] = {}
    if bit not in netlist.driver or depth > 200:
        return memo[bit]
    cell_name, port = netlist.driver[bit]
    clock = source_clock(netlist, cell_name, port)
    result = {}
    if clock is not None:
        result[clock] = (CLOCK_TO_OUT_NS, cell_name, 0)
    cell = netlist.cells[cell_name]
    if cell["type"] == "TRELLIS_COMB":
        for input_port, bits in cell["connections"].items():
            if cell["port_directions"].get(input_port) != "input" or RAM_WRITE_PORTS.fullmatch(input_port):
                continue
            for input_bit in bits:
                if not isinstance(input_bit, int):
                    continue
                routing = delays.get((input_bit, cell_name, input_port), 0.0)
                for source, (delay, origin, levels) in cone(netlist, input_bit, delays, memo, depth + 1).items():
                    total = delay + routing + LOGIC_LEVEL_NS
                    if source not in result or total > result[source][0]:
                        result[source] = (total, origin, levels + 1)
    memo[bit] = result
    return result


def load_delays(report_path, netlist):
    """(bit, sink cell, sink port) -> max routing delay, from --detailed-timing-report."""
    report = json.loads(Path(report_path).read_text())
    if "detailed_net_timings" not in report:
        sys.exit("check_crossings: report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    bit_of = {name: bit for bit, name in netlist.net_name.items()}
    delays = {}
    for net in report["detailed_net_timings"]:
        bit = bit_of.get(net["net"])
        if bit is None:
            continue
        for endpoint in net["endpoints"]:
            key = (bit, endpoint["cell"], endpoint["port"])
            delays[key] = max(delays.get(key, 0.0), max(endpoint["delay"]))
    return delays


def module_of(cell):
    source = cell.get("attributes", {}).get("src", "")
    match = re.match(r"(?:.*/)?(\w+)\.sv:", source)
    return match[1] if match else "?"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed JSON from nextpnr --write")
    parser.add_argument("--report", required=True, help="nextpnr --report JSON with detailed net timings")
    parser.add_argument("--list", default="flow/crossings.csv", help="documented crossings")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    delays = load_delays(args.report, netlist)
    with open(args.list, newline="") as handle:
        documented = list(csv.DictReader(handle))
    for row in documented:
        row["pattern"] = re.compile(row["instance"])
        row["hits"] = 0

    errors = []
    memo = {}
    found = {}
    for name, cell in netlist.cells.items():
        for clock_port, inputs, _ in SEQUENTIAL.get(cell["type"], []):
            clock_bit = netlist.bit(name, clock_port)
            if clock_bit is None:
                continue
            sink_clock = netlist.net_name.get(clock_bit, "?")
            sink_domain = clock_domain(sink_clock)
            if sink_domain is None:
                errors.append(f"{name}: clocked by {sink_clock}, which is not a clock of the design")
                continue
            for port, bits in cell["connections"].items():
                if not re.fullmatch(inputs, port):
                    continue
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    routing = delays.get((bit, name, port), 0.0)
                    for source, (delay, origin, levels) in cone(netlist, bit, delays, memo).items():
                        source_domain = source if source in ("pin", "pll_lock") else clock_domain(source)
                        if source_domain == sink_domain:
                            continue
                        if source_domain is None:
                            errors.append(f"{origin}: clocked by {source}, which is not a clock of the design")
                            continue
                        key = (source_domain, sink_domain, name, port)
                        total = delay + routing
                        if key not in found or total > found[key][0]:
                            found[key] = (total, origin, levels)

    # a block RAM written on one clock and read on another is a crossing of its own
    for name, cell in netlist.cells.items():
        if cell["type"] != "DP16KD":
            continue
        clocks = [netlist.bit(name, port) for port in ("CLKA", "CLKB")]
        if None in clocks:
            continue
        domains = [clock_domain(netlist.net_name.get(clock, "?")) for clock in clocks]
        if domains[0] != domains[1]:
            found[(domains[0], domains[1], name, "DOB")] = (0.0, name, 0)

    # match every crossing endpoint with a documented row
    print("| From | To | Endpoint | Module | Levels | Routed ns | Bound ns |")
    print("|---|---|---|---|---|---|---|")
    for (source, sink, cell_name, port), (total, origin, levels) in sorted(found.items()):
        module = module_of(netlist.cells[cell_name])
        ebr = netlist.cells[cell_name]["type"] == "DP16KD"
        row = next((r for r in documented if r["pattern"].search(cell_name)
                    and ((r["from"], r["to"]) == (source, sink) or (ebr and (r["to"], r["from"]) == (source, sink)))),
                   None)
        bound = row["bound_ns"] if row else "-"
        print(f"| {source} | {sink} | {cell_name}.{port} | {module} | {levels} | {total:.2f} | {bound} |")
        if row is None:
            errors.append(f"undocumented crossing {source} -> {sink} into {cell_name}.{port} from {origin}")
            continue
        row["hits"] += 1
        allowed = set(row["module"].split("|"))
        if module not in allowed:
            errors.append(f"{cell_name}: crossing lands in {module}, documented {row['module']}")
        if row["bound_ns"] not in ("", "none") and total > float(row["bound_ns"]):
            errors.append(f"{cell_name}.{port}: {total:.2f} ns from {origin}, bound {row['bound_ns']} ns")

    for row in documented:
        if row["hits"] == 0:
            errors.append(f"documented crossing {row['from']} -> {row['to']} ({row['signals']}) not found")

    for error in errors:
        print(f"check_crossings: {error}")
    print(f"check_crossings: {len(found)} crossing endpoints, {len(documented)} documented crossings, "
          f"{len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
