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
        write_table(rows)


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def find_line(root, row):
    """Index and text of a row's anchor line in the tree at root, or an error message."""
    path = Path(root) / row["file"]
    if not path.is_file():
        return None, f"row {row['id']}: {row['file']} is missing"
    lines = path.read_text().split("\n")
    count = 0
    for index, line in enumerate(lines):
        if line.strip() == row["anchor"]:
            count += 1
            if count == int(row["occurrence"]):
                if row["operator"] != "drop_assignment" and row["original"] not in line:
                    return None, f"row {row['id']}: '{row['original']}' is not in its line"
                return (index, lines), None
    return None, (f"row {row['id']}: anchor line not found in {row['file']}; if the line was renamed, moved "
                  "or rewritten, move the row with 'plant_faults.py follow'")


def check(args):
    """Every row that is judged can still be planted in the tree."""
    problems = []
    rows = read_table()
    for row in rows:
        if row["note"].startswith("equivalent"):
            continue
        _, problem = find_line(args.root, row)
        if problem:
            problems.append(problem)
    for problem in problems:
        print(f"plant_faults: {problem}")
    print(f"plant_faults: {len(rows)} rows, {len(problems)} that cannot be planted")
    sys.exit(1 if problems else 0)


def follow(args):
    """Move a row to the new text or place of its line, with the same operator on the same code."""
    rows = read_table()
    row = next((r for r in rows if r["id"] == args.id), None)
    if row is None:
        sys.exit(f"plant_faults: no row {args.id}")
    lines = Path(args.file).read_text().splitlines()
    matching = [line for line in lines if line.strip() == args.anchor.strip()]
    if len(matching) < args.occurrence:
        sys.exit(f"plant_faults: {args.file} has {len(matching)} lines '{args.anchor.strip()}'")
    found = [candidate for candidate in candidates(args.file)
             if candidate[0] == args.anchor.strip() and candidate[1] == args.occurrence
             and candidate[2] == row["operator"]]
    if not found:
        sys.exit(f"plant_faults: operator {row['operator']} does not apply to that line, so the fault cannot "
                 "follow it; the row stays as it is")
    anchor, occurrence, _, original, replacement = found[0]
    print(f"plant_faults: row {row['id']} follows its line from {row['file']}: {row['anchor']} "
          f"to {args.file}: {anchor} ({original} -> {replacement})")
    row.update({"file": args.file, "anchor": anchor, "occurrence": str(occurrence), "original": original,
                "replacement": replacement})
    write_table(rows)


def apply(args):
    row = next((r for r in read_table() if r["id"] == args.id), None)
    if row is None:
        sys.exit(f"plant_faults: no row {args.id}")
    path = Path(args.root) / row["file"]
    found, problem = find_line(args.root, row)
    if problem:
        sys.exit(f"plant_faults: {problem}")
    index, lines = found
    line = lines[index]
    if row["operator"] == "drop_assignment":
        # an empty statement keeps an unbraced if or case arm legal
        indent = line[:len(line) - len(line.lstrip())]
        lines[index] = "" if line.lstrip().startswith("assign") else indent + ";"
    else:
        lines[index] = line.replace(row["original"], row["replacement"], 1)
    path.write_text("\n".join(lines))
    print(f"plant_faults: row {args.id} planted in {row['file']} line {index + 1}")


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
    checking = commands.add_parser("check", help="fail unless every judged row can be planted")
    checking.add_argument("--root", default=".")
    following = commands.add_parser("follow", help="move a row to its line's new text or file")
    following.add_argument("id")
    following.add_argument("file", help="file that now holds the line, relative to the top of the tree")
    following.add_argument("anchor", help="the line's new text")
    following.add_argument("--occurrence", type=int, default=1, help="which line of that text, from the top")
    args = parser.parse_args()
    {"draw": draw, "apply": apply, "check": check, "follow": follow}[args.command](args)


if __name__ == "__main__":
    main()
