#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run and fail unless every clock meets its target.

Reads the JSON written by --report and the log. Every clock of the
specification's clock table that clocks registers must be present with its
specified frequency, setup must be met, and the log must show the timing
analysis with no hold violation.
"""

import argparse
import json
import re
import sys
from pathlib import Path

# the specification's clocks: MHz and the net names each goes by; the edge clocks only drive I/O cells
CLOCKS = {
    "clk_25m": (25.0, ["clk_25m", "clk_25m$TRELLIS_IO_IN"]),
    "rx_eclk": (300.0, ["rx_eclk", "receiver.phy.eclk"]),
    "rx_sclk": (150.0, ["rx_sclk"]),
    "tx_eclk": (300.0, ["tx_eclk"]),
    "tx_sclk": (150.0, ["tx_sclk"]),
    "sdram_ctrl_clk": (125.0, ["sdram_ctrl_clk"]),
    "sdram_out_clk": (125.0, ["sdram_out_clk"]),
    "core_clk": (90.0, ["core_clk"]),
}
ALIAS = {net: clock for clock, (_, nets) in CLOCKS.items() for net in nets}

FMAX = re.compile(r"^Info: Max frequency for clock\s+'(?P<clock>[^']+)': (?P<achieved>[\d.]+) MHz "
                  r"\((?P<status>PASS|FAIL) at (?P<target>[\d.]+) MHz\)$")
XDOMAIN = re.compile(r"^Info: Max delay (?P<source>.+?)\s+-> (?P<sink>.+?)\s*: (?P<delay>[\d.]+) ns$")
HOLD = re.compile(r"^Info: (?P<count>\d+) Hold/min time violations")
HOLD_PATH = re.compile(r"Hold/min time violation for (?:clock '(?P<clock>[^']+)'|path '(?P<source>[^']+)' -> "
                       r"'(?P<sink>[^']+)'):$")
CONSTRAIN = re.compile(r"^Info: constraining clock net '(?P<net>[^']+)' to (?P<mhz>[\d.]+) MHz$")
DERIVED = re.compile(r"^Info:\s+Derived frequency constraint of (?P<mhz>[\d.]+) MHz for net (?P<net>\S+)$")
MISSING_NET = re.compile(r"^Warning: net '(?P<net>[^']+)' does not exist in design, ignoring clock constraint$")


def clock_name(raw):
    net = raw.replace("$glbnet$", "").replace("posedge ", "").replace("negedge ", "").strip()
    return ALIAS.get(net, net)


def parse_log(path, errors):
    result = {"fmax": {}, "xdomain": {}, "hold": 0, "hold_paths": {}, "analysed": False, "constrained": {},
              "missing": [], "errors": []}
    for line in Path(path).read_text(errors="replace").splitlines():
        line = line.rstrip()
        if line.startswith("Info: Max frequency for clock"):
            match = FMAX.match(line)
            if not match:
                errors.append(f"unparsed line: {line}")
                continue
            result["fmax"][clock_name(match["clock"])] = (float(match["achieved"]), float(match["target"]),
                                                          match["status"])
        elif line.startswith("Info: Max delay"):
            match = XDOMAIN.match(line)
            if not match:
                errors.append(f"unparsed line: {line}")
                continue
            key = (clock_name(match["source"]), clock_name(match["sink"]))
            result["xdomain"][key] = float(match["delay"])
        elif "Hold/min time violations" in line:
            match = HOLD.match(line)
            if not match:
                errors.append(f"unparsed line: {line}")
                continue
            result["hold"] = max(result["hold"], int(match["count"]))
        elif line.startswith("Info: Critical path report for"):
            result["analysed"] = True
        elif line.startswith("Info: constraining clock net"):
            match = CONSTRAIN.match(line)
            if not match:
                errors.append(f"unparsed line: {line}")
                continue
            result["constrained"][clock_name(match["net"])] = float(match["mhz"])
        elif "Derived frequency constraint" in line:
            match = DERIVED.match(line)
            if not match:
                errors.append(f"unparsed line: {line}")
                continue
            result["constrained"].setdefault(clock_name(match["net"]), float(match["mhz"]))
        elif line.startswith("Warning: net") and "clock constraint" in line:
            match = MISSING_NET.match(line)
            if not match:
                errors.append(f"unparsed line: {line}")
                continue
            result["missing"].append(match["net"])
        elif "Hold/min time violation for" in line:
            # one line per path shown, of at most ten; nextpnr prints it as an error
            match = HOLD_PATH.search(line)
            if not match:
                errors.append(f"unparsed line: {line}")
                continue
            clock = clock_name(match["clock"] or match["sink"])
            result["hold_paths"][clock] = result["hold_paths"].get(clock, 0) + 1
            result["errors"].append(line)
        elif line.startswith("ERROR:"):
            result["errors"].append(line)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="nextpnr --report JSON")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--require", nargs="*",
                        default=["core_clk", "rx_sclk", "tx_sclk", "sdram_ctrl_clk", "clk_25m"],
                        help="clocks that must have register-to-register paths")
    args = parser.parse_args()

    errors = []
    for path in (args.report, args.log):
        if not Path(path).is_file():
            print(f"timing_report: missing {path}")
            sys.exit(1)
    report = json.loads(Path(args.report).read_text())
    for section in ("fmax", "utilization"):
        if section not in report:
            errors.append(f"report has no '{section}' section")
    log = parse_log(args.log, errors)
    if not log["analysed"]:
        errors.append("log has no critical path report, so the timing analysis did not run to the end")

    fmax = {clock_name(k): v for k, v in report.get("fmax", {}).items()}

    # clocks; nextpnr gives hold only as a count over the design and the worst ten paths by clock
    def hold(clock):
        if not log["hold"]:
            return "met"
        shown = log["hold_paths"].get(clock, 0)
        return f"{shown} of the worst paths" if shown else "none of the worst paths"

    print(f"Hold violations reported by nextpnr: {log['hold']}")
    print()
    print("| Clock | Target MHz | Achieved MHz | Setup slack ns | Setup | Hold |")
    print("|---|---|---|---|---|---|")
    for clock in sorted(set(CLOCKS) | set(fmax)):
        wanted = CLOCKS[clock][0] if clock in CLOCKS else None
        entry = fmax.get(clock)
        if entry is None:
            if clock in args.require:
                errors.append(f"{clock}: no register-to-register path in the report")
            constraint = log["constrained"].get(clock)
            if wanted is not None and constraint is None:
                errors.append(f"{clock}: no FREQUENCY constraint reached nextpnr")
            elif wanted is not None and abs(constraint - wanted) > 0.05:
                errors.append(f"{clock}: constrained to {constraint} MHz, specified {wanted} MHz")
            print(f"| {clock} | {wanted if wanted else '-'} | - | - | I/O cells only | - |")
            continue
        achieved, target = entry["achieved"], entry["constraint"]
        if wanted is None:
            errors.append(f"{clock}: not a clock of the specification")
        elif abs(target - wanted) > 0.05:
            errors.append(f"{clock}: target {target:.2f} MHz, specified {wanted} MHz")
        slack = 1000.0 / target - 1000.0 / achieved
        met = achieved >= target
        if not met:
            errors.append(f"{clock}: {achieved:.2f} MHz, needs {target:.2f} MHz")
        print(f"| {clock} | {target:.2f} | {achieved:.2f} | {slack:.3f} | {'met' if met else 'FAILED'} | "
              f"{hold(clock)} |")

    # hold and the log's own verdict
    if log["hold"]:
        errors.append(f"{log['hold']} hold violations")
    for net in log["missing"]:
        errors.append(f"FREQUENCY constraint on missing net {net}")
    for line in log["errors"]:
        errors.append(f"nextpnr: {line}")

    # crossings
    if log["xdomain"]:
        print()
        print("| From | To | Max delay ns |")
        print("|---|---|---|")
        for (source, sink), delay in sorted(log["xdomain"].items()):
            print(f"| {source} | {sink} | {delay:.2f} |")

    # utilization
    print()
    print("| Resource | Used | Available | Share |")
    print("|---|---|---|---|")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "DCCA",
                 "IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "ECLKSYNCB", "CLKDIVF"):
        entry = report.get("utilization", {}).get(name)
        if entry is None:
            errors.append(f"utilization has no {name}")
            continue
        share = 100.0 * entry["used"] / entry["available"]
        print(f"| {name} | {entry['used']} | {entry['available']} | {share:.1f}% |")

    print()
    for error in errors:
        print(f"timing_report: {error}")
    print(f"timing_report: {'FAIL' if errors else 'PASS'}, {len(errors)} problems")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
