#!/usr/bin/env python3
"""Check the pin constraints of a synthesized top against the bank plan.

Fails unless every port bit of the top has exactly one pin and an I/O type,
sits in its planned bank and side, and every LVDS port uses a true pair that
no other port touches.
"""

import argparse
import json
import re
import sys
from pathlib import Path

IODB = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

# port pattern, banks, side, I/O type
RULES = [
    (r"clk_25m", {0}, "top", "LVCMOS33"),
    (r"rx_clk", {6}, "left", "LVDS"),
    (r"rx_data\[\d+\]", {6}, "left", "LVDS"),
    (r"tx_clk|tx_data\[\d+\]", {2}, "right", "LVDS"),
    (r"sdram_\w+(\[\d+\])?", {0, 1}, "top", "LVCMOS33"),
    (r"spi_\w+", {4}, "bottom", "LVCMOS33"),
]

VOLTAGE = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5"}

STATEMENT = re.compile(r'^(?P<keyword>LOCATE|IOBUF|FREQUENCY)\s+(?P<body>.*)$')
LOCATE = re.compile(r'^COMP\s+"(?P<port>[^"]+)"\s+SITE\s+"(?P<site>[^"]+)"$')
IOBUF = re.compile(r'^PORT\s+"(?P<port>[^"]+)"(?P<attributes>(\s+\w+=\w+)*)$')
FREQUENCY = re.compile(r'^(PORT|NET)\s+"(?P<name>[^"]+)"\s+(?P<value>[\d.]+)\s*MHz$')


def load_pins(path):
    database = json.loads(Path(path).read_text())
    meta = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, loc in database["packages"][PACKAGE].items():
        m = meta[(loc["col"], loc["row"], loc["pio"])]
        pins[name] = {"bank": m["bank"], "row": loc["row"], "col": loc["col"], "pio": loc["pio"],
                      "function": m.get("function", "")}
    return pins


def side(pin):
    if pin["row"] == 0:
        return "top"
    if pin["row"] == 95:
        return "bottom"
    return "left" if pin["col"] == 0 else "right"


def parse_lpf(path, errors):
    locate, iobuf, frequency = {}, {}, {}
    text = Path(path).read_text()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not line.endswith(";"):
            errors.append(f"{path}:{number}: statement does not end with ';': {raw}")
            continue
        match = STATEMENT.match(line[:-1].strip())
        if not match:
            errors.append(f"{path}:{number}: unknown statement: {raw}")
            continue
        keyword, body = match["keyword"], match["body"].strip()
        if keyword == "LOCATE":
            item = LOCATE.match(body)
            if not item:
                errors.append(f"{path}:{number}: cannot parse LOCATE: {raw}")
            elif item["port"] in locate:
                errors.append(f"{path}:{number}: {item['port']} located twice")
            else:
                locate[item["port"]] = item["site"]
        elif keyword == "IOBUF":
            item = IOBUF.match(body)
            if not item:
                errors.append(f"{path}:{number}: cannot parse IOBUF: {raw}")
            else:
                attributes = dict(a.split("=") for a in item["attributes"].split())
                iobuf.setdefault(item["port"], {}).update(attributes)
        else:
            item = FREQUENCY.match(body)
            if not item:
                errors.append(f"{path}:{number}: cannot parse FREQUENCY: {raw}")
            else:
                frequency[item["name"]] = float(item["value"])
    return locate, iobuf, frequency


def top_ports(path, errors):
    netlist = json.loads(Path(path).read_text())
    tops = [m for m in netlist["modules"].values() if int(m.get("attributes", {}).get("top", "0"), 2)]
    if len(tops) != 1:
        errors.append(f"{path}: expected one top module, found {len(tops)}")
        return {}
    ports = {}
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            ports[name] = port["direction"]
        else:
            offset = port.get("offset", 0)
            for index in range(width):
                ports[f"{name}[{offset + index}]"] = port["direction"]
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--netlist", required=True, help="Yosys JSON of the synthesized top")
    parser.add_argument("--iodb", default=str(IODB))
    args = parser.parse_args()

    errors = []
    pins = load_pins(args.iodb)
    locate, iobuf, frequency = parse_lpf(args.lpf, errors)
    ports = top_ports(args.netlist, errors)
    if not ports:
        errors.append("no top-level ports found")

    # ports and constraints match one to one
    for port in sorted(set(locate) - set(ports)):
        errors.append(f"{port}: located in the LPF but not a port of the top")
    for port in sorted(set(iobuf) - set(ports)):
        errors.append(f"{port}: has an IOBUF but is not a port of the top")

    used = {}
    bank_voltage = {}
    for port, direction in sorted(ports.items()):
        site = locate.get(port)
        attributes = iobuf.get(port, {})
        iotype = attributes.get("IO_TYPE")
        if site is None:
            errors.append(f"{port}: no pin")
            continue
        if iotype is None:
            errors.append(f"{port}: no IO_TYPE")
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{port}: pin {site} is not in {PACKAGE}")
            continue
        if site in used:
            errors.append(f"{port}: pin {site} already taken by {used[site]}")
        used[site] = port

        rule = next((r for r in RULES if re.fullmatch(r[0], port)), None)
        if rule is None:
            errors.append(f"{port}: no bank rule for this port")
            continue
        _, banks, wanted_side, wanted_type = rule
        if pin["bank"] not in banks:
            errors.append(f"{port}: pin {site} is in bank {pin['bank']}, planned {sorted(banks)}")
        if side(pin) != wanted_side:
            errors.append(f"{port}: pin {site} is on the {side(pin)} side, planned {wanted_side}")
        if iotype is not None and iotype != wanted_type:
            errors.append(f"{port}: IO_TYPE {iotype}, planned {wanted_type}")
        if iotype in VOLTAGE:
            bank_voltage.setdefault(pin["bank"], set()).add(VOLTAGE[iotype])

        if wanted_type == "LVDS":
            if pin["pio"] not in ("A", "C"):
                errors.append(f"{port}: pin {site} is the complement (PIO{pin['pio']}) of its pair")
            if direction != "input" and pin["pio"] != "A":
                errors.append(f"{port}: LVDS output on PIO{pin['pio']}, true LVDS drivers are on A/B pairs only")
            if direction == "input" and attributes.get("DIFFRESISTOR") != "100":
                errors.append(f"{port}: LVDS input without DIFFRESISTOR=100")
            letter = {"A": "B", "C": "D"}.get(pin["pio"])
            partner = next((name for name, p in pins.items()
                            if (p["row"], p["col"], p["pio"]) == (pin["row"], pin["col"], letter)), None)
            if letter is None:
                pass
            elif partner is None:
                errors.append(f"{port}: pin {site} has no complement pin in the package")
            elif partner in used:
                errors.append(f"{port}: complement {partner} already taken by {used[partner]}")
            else:
                used[partner] = f"{port} (complement)"

    # complements taken after the fact
    for port, site in locate.items():
        owner = used.get(site)
        if owner and owner.endswith("(complement)") and not owner.startswith(port):
            errors.append(f"{port}: pin {site} is the complement of {owner.split()[0]}")

    # one voltage a bank, matching the board
    for bank, voltages in sorted(bank_voltage.items()):
        if len(voltages) > 1:
            errors.append(f"bank {bank}: mixed voltages {sorted(voltages)}")
        elif BANK_VCCIO.get(bank) not in voltages:
            errors.append(f"bank {bank}: I/O at {sorted(voltages)[0]} V in a {BANK_VCCIO.get(bank)} V bank")

    # special pins
    osc = pins.get(locate.get("clk_25m", ""), {})
    if not re.fullmatch(r"ULC_GPLL\dT_IN", osc.get("function", "")):
        errors.append("clk_25m: not on the true pin of an upper-left PLL input")
    rx_clock = pins.get(locate.get("rx_clk", ""), {})
    if not re.fullmatch(r"PCLKT6_\d", rx_clock.get("function", "")):
        errors.append("rx_clk: not on a bank 6 PCLK true pin, so ECLKSYNCB cannot take it")

    for clock in ("clk_25m", "rx_clk"):
        if clock in ports and clock not in frequency:
            errors.append(f"{clock}: no FREQUENCY constraint")

    for error in errors:
        print(f"check_pins: {error}")
    print(f"check_pins: {len(ports)} port bits, {len(locate)} pins, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
