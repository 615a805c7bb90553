#!/usr/bin/env python3
"""Planted-fault check.

draw: picks lines of the design or the constraints at random and gives each a
fault from the fixed operator list, appending rows to the table.
run: applies every active row to a copy of the tree and runs the row's check,
which must fail. The run fails if any planted fault goes unnoticed, if a row's
line cannot be found, or if an operator does not change its line.
"""
import argparse
import concurrent.futures
import csv
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "plants" / "table.csv"
FIELDS = ["id", "file", "anchor", "operator", "check", "status", "note"]


def swap_compare(line):
    pairs = [("==", "!="), ("!=", "=="), (">=", "<"), ("<=", ">"), (" < ", " >= "), (" > ", " <= ")]
    code = line.split("//")[0]
    best = None
    for old, new in pairs:
        if old == "<=" and re.search(r"^\s*[\w\[\]\.:]+\s*<=", code):
            continue
        at = code.find(old)
        if at >= 0 and (best is None or at < best[0]):
            best = (at, old, new)
    if best is None:
        return None
    at, old, new = best
    return line[:at] + new + line[at + len(old):]


def off_by_one(line):
    code = line.split("//")[0]
    match = re.search(r"(?<![\w'.])(\d+)(?![\w'.])", code)
    if not match:
        return None
    value = int(match.group(1)) + 1
    return line[:match.start(1)] + str(value) + line[match.end(1):]


def plus_minus(line):
    code = line.split("//")[0]
    for old, new in ((" + ", " - "), (" - ", " + ")):
        at = code.find(old)
        if at >= 0:
            return line[:at] + new + line[at + len(old):]
    return None


def drop_not(line):
    code = line.split("//")[0]
    match = re.search(r"[!~](?!=)", code)
    if not match:
        return None
    return line[:match.start()] + line[match.end():]


def stuck_zero(line):
    code = line.split("//")[0]
    match = re.search(r"(<=|(?<![<>=!])=(?!=))\s*([^;]+);", code)
    if not match or match.group(2).strip() in ("0", "'0", "1'b0"):
        return None
    return line[:match.start(2)] + "'0" + line[match.end(2):]


def lpf_frequency(line):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)", line)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + f"{value:g}" + line[match.end(2):]


def lpf_iotype(line):
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match:
        return None
    new = "LVCMOS25" if match.group(1) == "LVDS" else "LVDS"
    return line[:match.start(1)] + new + line[match.end(1):]


def lpf_site(line):
    match = re.search(r"(LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\")(\w+)(\")", line)
    if not match:
        return None
    site = match.group(2)
    new = site[:-1] + ("1" if site[-1] != "1" else "2")
    return line[:match.start(2)] + new + line[match.end(2):]


RTL_OPERATORS = {
    "swap_compare": swap_compare,
    "off_by_one": off_by_one,
    "plus_minus": plus_minus,
    "drop_not": drop_not,
    "stuck_zero": stuck_zero,
}
LPF_OPERATORS = {
    "lpf_frequency": lpf_frequency,
    "lpf_iotype": lpf_iotype,
    "lpf_site": lpf_site,
}
OPERATORS = {**RTL_OPERATORS, **LPF_OPERATORS}


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open(newline="") as handle:
        return list(csv.DictReader(handle))


def write_table(rows):
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidate_lines(path, operators):
    lines = (ROOT / path).read_text().splitlines()
    counts = {}
    for line in lines:
        counts[line] = counts.get(line, 0) + 1
    found = []
    for line in lines:
        stripped = line.strip()
        if not stripped or stripped.startswith("//") or stripped.startswith("#") or counts[line] > 1:
            continue
        for name, operator in operators.items():
            changed = operator(line)
            if changed is not None and changed != line:
                found.append((line, name))
    return found


def draw(args):
    rows = read_table()
    generator = random.Random(args.seed)
    operators = LPF_OPERATORS if args.file.endswith(".lpf") else RTL_OPERATORS
    candidates = candidate_lines(args.file, operators)
    taken = {(row["file"], row["anchor"]) for row in rows}
    candidates = [c for c in candidates if (args.file, c[0]) not in taken]
    if not candidates:
        sys.exit(f"no candidate line in {args.file}")
    line, operator = generator.choice(candidates)
    next_id = 1 + max((int(row["id"]) for row in rows), default=0)
    rows.append({"id": str(next_id), "file": args.file, "anchor": line, "operator": operator,
                 "check": args.check, "status": "active", "note": ""})
    write_table(rows)
    print(f"row {next_id}: {args.file}: {operator}: {line.strip()}")


def apply(row, tree):
    path = tree / row["file"]
    text = path.read_text().splitlines(keepends=True)
    hits = [i for i, line in enumerate(text) if line.rstrip("\n") == row["anchor"]]
    if len(hits) != 1:
        raise RuntimeError(f"row {row['id']}: anchor found {len(hits)} times in {row['file']}")
    line = text[hits[0]].rstrip("\n")
    changed = OPERATORS[row["operator"]](line)
    if changed is None or changed == line:
        raise RuntimeError(f"row {row['id']}: operator {row['operator']} does not change its line")
    text[hits[0]] = changed + "\n"
    path.write_text("".join(text))
    return line, changed


def run_row(row, timeout):
    """Apply one row to its own copy of the tree and run its check; returns the
    report lines and whether the plant was caught."""
    lines = []
    with tempfile.TemporaryDirectory(prefix="plant") as scratch:
        tree = Path(scratch) / "tree"
        shutil.copytree(ROOT, tree, symlinks=True,
                        ignore=shutil.ignore_patterns(".git", "build", "__pycache__"))
        (tree / "build").mkdir()
        try:
            before, after = apply(row, tree)
        except RuntimeError as error:
            return [f"ERROR {error}"], False
        start = time.time()
        try:
            result = subprocess.run(row["check"], shell=True, cwd=tree, timeout=timeout,
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            caught = result.returncode != 0
            output = result.stdout
            verdict = "caught" if caught else "MISSED"
        except subprocess.TimeoutExpired as expired:
            # a check that runs out of time has not decided, so the plant
            # is not counted as caught
            caught = False
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            verdict = "UNDECIDED (time-out)"
        seconds = time.time() - start
        lines.append(f"row {row['id']} {row['file']} {row['operator']}: {verdict} by '{row['check']}' "
                     f"in {seconds:.0f} s")
        lines.append(f"  - {before.strip()}")
        lines.append(f"  + {after.strip()}")
        if not caught:
            lines.extend(output.splitlines()[-20:])
    return lines, caught


def run(args):
    rows = [row for row in read_table() if row["status"] == "active"]
    if args.only:
        rows = [row for row in rows if row["id"] in args.only.split(",")]
    if not rows:
        sys.exit("plant table has no active row")
    # every row works in its own copy of the tree, so rows run side by side;
    # the reports are printed in table order
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda row: run_row(row, args.timeout), rows))
    failures = 0
    for lines, caught in results:
        print("\n".join(lines))
        if not caught:
            failures += 1
    print(f"{len(rows) - failures} caught, {failures} missed")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--file", required=True)
    draw_parser.add_argument("--check", required=True)
    draw_parser.set_defaults(handler=draw)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--only")
    run_parser.add_argument("--timeout", type=int, default=600)
    run_parser.add_argument("--jobs", type=int, default=3, help="rows run side by side")
    run_parser.set_defaults(handler=run)
    args = parser.parse_args()
    args.handler(args)


if __name__ == "__main__":
    main()
