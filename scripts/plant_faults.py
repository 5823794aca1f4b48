#!/usr/bin/env python3
"""Draw planted faults into the fault table, and apply one to a copy of the tree.

A drawn fault is anchored on the text of its line, not its number, so it
follows the line when the file around it changes. Rows are only ever added.
"""

import argparse
import csv
import random
import re
import sys
from pathlib import Path

TABLE = Path("tests/faults/table.csv")
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "original", "replacement", "check", "note"]

# operators on SystemVerilog lines: name, pattern, replacement function
SV_OPERATORS = [
    ("invert_condition", re.compile(r"\bif \((?P<body>(?:[^()]|\([^()]*\))+)\)"), lambda m: f"if (!({m['body']}))"),
    ("flip_equality", re.compile(r" (?P<op>==|!=) "), lambda m: {" == ": " != ", " != ": " == "}[m[0]]),
    ("flip_logic", re.compile(r" (?P<op>&&|\|\|) "), lambda m: {" && ": " || ", " || ": " && "}[m[0]]),
    ("flip_bit", re.compile(r"1'b[01]"), lambda m: {"1'b0": "1'b1", "1'b1": "1'b0"}[m[0]]),
    ("off_by_one", re.compile(r"(?<![\w'.$])(?P<value>[1-9]\d*)(?![\w'.])"), lambda m: str(int(m["value"]) + 1)),
    ("swap_operands", re.compile(r"(?P<left>\b[a-z_][\w\[\]:]*) (?P<op>[-<>]) (?P<right>[a-z_][\w\[\]:]*\b)"),
     lambda m: f"{m['right']} {m['op']} {m['left']}"),
    ("drop_assignment", re.compile(r"^\s*(assign\s+)?[a-z_][\w\[\]:.]*\s*(<=|=)\s*[^=].*;\s*$"), lambda m: ""),
]

# operators on LPF lines
LPF_OPERATORS = [
    ("change_io_type", re.compile(r"IO_TYPE=(?P<type>LVDS|LVCMOS33)"),
     lambda m: {"IO_TYPE=LVDS": "IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33": "IO_TYPE=LVCMOS25"}[m[0]]),
    ("change_frequency", re.compile(r"(?P<value>\d+) MHz"), lambda m: f"{int(m['value']) * 2 // 3} MHz"),
    ("move_pin_bank", re.compile(r'SITE "(?P<site>[A-Z]+\d+)"'), lambda m: 'SITE "W21"'),
    ("drop_termination", re.compile(r" DIFFRESISTOR=100"), lambda m: ""),
]


def operators_for(path):
    return LPF_OPERATORS if path.endswith(".lpf") else SV_OPERATORS


def candidates(path):
    """Every (line text, occurrence, operator, original, replacement) that a fault could take."""
    lines = Path(path).read_text().splitlines()
    seen = {}
    found = []
    in_block_comment = False
    for line in lines:
        stripped = line.strip()
        seen[stripped] = seen.get(stripped, 0) + 1
        if "/*" in stripped:
            in_block_comment = "*/" not in stripped
            continue
        if in_block_comment:
            in_block_comment = "*/" not in stripped
            continue
        code = stripped.split("//", 1)[0] if not path.endswith(".lpf") else stripped.split("#", 1)[0]
        if not code or code.startswith(("import", "module", "localparam", "parameter", "`")):
            continue
        for name, pattern, replace in operators_for(path):
            match = pattern.search(code)
            if not match:
                continue
            if name == "drop_assignment":
                original, replacement = line.strip(), ""
            else:
                original, replacement = match[0], replace(match)
            if original != replacement:
                found.append((stripped, seen[stripped], name, original, replacement))
    return found


def read_table():
    if not TABLE.is_file():
        return []
    with TABLE.open(newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        row.setdefault("note", "")
        row["note"] = row["note"] or ""
    return rows


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    taken = {(row["file"], row["anchor"], row["occurrence"]) for row in rows}
    pool = []
    for path in args.files:
        for anchor, occurrence, name, original, replacement in candidates(path):
            if (path, anchor, str(occurrence)) not in taken:
                pool.append((path, anchor, occurrence, name, original, replacement))
    if len(pool) < args.count:
        sys.exit(f"plant_faults: only {len(pool)} candidate lines")
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    for path, anchor, occurrence, name, original, replacement in rng.sample(pool, args.count):
        rows.append({"id": str(next_id), "file": path, "anchor": anchor, "occurrence": str(occurrence),
                     "operator": name, "original": original, "replacement": replacement, "check": args.check,
                     "note": ""})
        print(f"plant_faults: drew {next_id}: {path}: {name}: {anchor}")
        next_id += 1
    if not args.dry_run:
        TABLE.parent.mkdir(parents=True, exist_ok=True)
        with TABLE.open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)


def apply(args):
    row = next((r for r in read_table() if r["id"] == args.id), None)
    if row is None:
        sys.exit(f"plant_faults: no row {args.id}")
    path = Path(args.root) / row["file"]
    if not path.is_file():
        sys.exit(f"plant_faults: row {args.id}: {row['file']} is missing")
    lines = path.read_text().split("\n")
    count = 0
    for index, line in enumerate(lines):
        if line.strip() != row["anchor"]:
            continue
        count += 1
        if count != int(row["occurrence"]):
            continue
        if row["operator"] == "drop_assignment":
            # an empty statement keeps an unbraced if or case arm legal
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = "" if line.lstrip().startswith("assign") else indent + ";"
        elif row["original"] not in line:
            sys.exit(f"plant_faults: row {args.id}: '{row['original']}' not in its line")
        else:
            lines[index] = line.replace(row["original"], row["replacement"], 1)
        path.write_text("\n".join(lines))
        print(f"plant_faults: row {args.id} planted in {row['file']} line {index + 1}")
        return
    sys.exit(f"plant_faults: row {args.id}: anchor line not found in {row['file']}; "
             "update the row to the line's new text")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw", help="add rows to the table")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--check", required=True, help="command that must fail on the planted copy")
    drawing.add_argument("--dry-run", action="store_true")
    drawing.add_argument("files", nargs="+")
    applying = commands.add_parser("apply", help="plant one row in a copy of the tree")
    applying.add_argument("--root", required=True)
    applying.add_argument("id")
    args = parser.parse_args()
    draw(args) if args.command == "draw" else apply(args)


if __name__ == "__main__":
    main()
