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
    # the same cells before packing, so the list can be drawn from the synthesized netlist
    "TRELLIS_DPR16X4": [("WCK", r"DI\d|WAD\d|WRE", r"")],
    "IDDRX2F": [("SCLK", r"RST|ALIGNWD", r"Q\d")],
    "ODDRX2F": [("SCLK", r"D\d|RST", r"")],
    "ODDRX1F": [("SCLK", r"D\d|RST", r"")],
}
# a distributed RAM read is combinational in its address and sequential in its contents
RAM_WRITE_PORTS = re.compile(r"WCK|WRE|WAD\d|WD|WD\d")
SYNCHRONIZERS = {"cdc_sync", "cdc_pulse", "reset_sync", "cdc_fifo", "cdc_reset_handshake"}


def parameter_int(cell, name):
    value = str(cell.get("parameters", {}).get(name, "0"))
    return int(value, 2) if len(value) == 32 and set(value) <= {"0", "1"} else int(value)


def ports_of(cell):
    """Sequential port groups of a cell: (clock port, input pattern, output pattern)."""
    mode = str(cell.get("parameters", {}).get("MODE", ""))
    if cell["type"] in ("IOLOGIC", "SIOLOGIC") and ("IREG" in mode or "IDDR" in mode):
        # An I/O cell with an input register or input gearing captures its pad (PADDI, or DI through the
        # input delay), and the registered value leaves on INFF or RXDATA in the cell's own clock domain.
        return [("CLK", r"TXDATA\d|TSDATA\d|CE|LSR|MOVE|LOADN|DIRECTION|PADDI|DI", r"RXDATA\d|CFLAG|INFF")]
    if cell["type"] == "DP16KD" and 36 in (parameter_int(cell, "DATA_WIDTH_A"), parameter_int(cell, "DATA_WIDTH_B")):
        # In the 36-bit mode port A only writes, with both data-in halves, and port B only reads, with both
        # data-out halves.
        return [("CLKA", r"DI[AB]\d+|ADA\d+|CEA|WEA|CSA\d|RSTA", r""),
                ("CLKB", r"ADB\d+|CEB|OCEB|CSB\d|RSTB", r"DO[AB]\d+")]
    return SEQUENTIAL.get(cell["type"], [])


def clock_base(net_name):
    # nextpnr names a global clock net $glbnet$<net>, and <net> of a clock pin ends in $TRELLIS_IO_IN
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net_name)


def clock_domain(net_name):
    return DOMAINS.get(clock_base(net_name))


class Netlist:
    def __init__(self, path):
        netlist = json.loads(Path(path).read_text())
        modules = list(netlist["modules"].values())
        if len(modules) > 1:
            modules = [m for m in modules if int(m.get("attributes", {}).get("top", "0"), 2)]
        if len(modules) != 1:
            sys.exit("check_crossings: expected one flattened top module in the netlist")
        module = modules[0]
        self.cells = module["cells"]
        # a bit has one name for each level it passes; a clock's global net or the top's name wins
        self.net_name = {}

        def rank(name):
            return (clock_base(name) not in DOMAINS, name.count("."), len(name))

        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.net_name or rank(name) < rank(self.net_name[bit])):
                    self.net_name[bit] = name
        self.pins = set()
        for port in module.get("ports", {}).values():
            if port["direction"] in ("input", "inout"):
                self.pins.update(bit for bit in port["bits"] if isinstance(bit, int))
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
    if kind == "TRELLIS_DPR16X4" and port.startswith("DO"):
        clock = netlist.bit(cell_name, "WCK")
        return netlist.net_name.get(clock, "?") if clock is not None else None
    for clock_port, _, outputs in ports_of(cell):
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
    if bit in netlist.pins and bit not in netlist.driver:
        memo[bit] = {"pin": (0.0, netlist.net_name.get(bit, "pin"), 0)}
        return memo[bit]
    if bit not in netlist.driver or depth > 200:
        return memo[bit]
    cell_name, port = netlist.driver[bit]
    clock = source_clock(netlist, cell_name, port)
    result = {}
    if clock is not None:
        result[clock] = (CLOCK_TO_OUT_NS, cell_name, 0)
    cell = netlist.cells[cell_name]
    combinational = cell["type"] in ("TRELLIS_COMB", "LUT4", "CCU2C", "PFUMX", "L6MUX21", "$_TBUF_") \
        or (cell["type"] == "TRELLIS_DPR16X4" and port.startswith("DO"))
    if combinational:
        for input_port, bits in cell["connections"].items():
            if cell["port_directions"].get(input_port) != "input" or RAM_WRITE_PORTS.fullmatch(input_port) \
                    or (cell["type"] == "TRELLIS_DPR16X4" and not input_port.startswith("RAD")):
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
    if report_path is None:
        return {}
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
    parser.add_argument("--netlist", required=True, help="routed JSON from nextpnr --write, or Yosys's netlist")
    parser.add_argument("--report", help="nextpnr --report JSON with detailed net timings; without it no bound "
                                         "is checked and the run cannot pass")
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
        for clock_port, inputs, _ in ports_of(cell):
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
        # Synthesis names some cells after a net of their parent, so a row may name the source end instead,
        # which counts only when no row names the destination.
        def fits(row, name):
            return row["pattern"].search(name) and ((row["from"], row["to"]) == (source, sink)
                                                    or (ebr and (row["to"], row["from"]) == (source, sink)))

        row = next((r for r in documented if fits(r, cell_name)), None) \
            or next((r for r in documented if fits(r, origin)), None)
        bound = row["bound_ns"] if row else "-"
        print(f"| {source} | {sink} | {cell_name}.{port} | {module} | {levels} | {total:.2f} | {bound} |")
        if row is None:
            errors.append(f"undocumented crossing {source} -> {sink} into {cell_name}.{port} from {origin}")
            continue
        row["hits"] += 1
        allowed = set(row["module"].split("|"))
        if module != "?" and module not in allowed:
            errors.append(f"{cell_name}: crossing lands in {module}, documented {row['module']}")
        if row["bound_ns"] not in ("", "none") and total > float(row["bound_ns"]):
            errors.append(f"{cell_name}.{port}: {total:.2f} ns from {origin}, bound {row['bound_ns']} ns")

    for row in documented:
        if row["hits"] == 0:
            errors.append(f"documented crossing {row['from']} -> {row['to']} ({row['signals']}) not found")

    if args.report is None:
        errors.append("no routed report given, so the bounds were not checked")
    for error in errors:
        print(f"check_crossings: {error}")
    print(f"check_crossings: {len(found)} crossing endpoints, {len(documented)} documented crossings, "
          f"{len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
