#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# the specification's clock table, MHz
TARGETS = {
    "osc_clk": 25.0,
    "clk_osc": 25.0,
    "cl_xclk": 80.0,
    "clk_pixel": 80.0,
    "clk_camera_edge": 280.0,
    "clk_proc": 120.0,
    "clk_command_edge": 240.0,
    "clk_rgmii_tx": 125.0,
    "eth_rxc": 138.89,
    "clk_sdram": 133.33,
    "clk_sdram_forward": 133.33,
}

# The board clock pins feed only a PLL or a global buffer. Edge clocks and the
# forwarded TXC and SDRAM clocks drive only gearing cells and forwarding ODDRX1F
# cells. nextpnr finds no register paths in these and lists no figure for them.
NO_FABRIC_PATHS = {"osc_clk", "cl_xclk", "clk_camera_edge", "clk_command_edge",
                   "clk_sdram_forward"}

PROCESSING = "clk_proc"
TOLERANCE = 0.005


def clock_name(key):
    name = key.replace("$glbnet$", "")
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def lpf_targets(path):
    targets = {}
    for match in re.finditer(r'FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s*MHz', Path(path).read_text()):
        targets[match.group(1)] = float(match.group(2))
    return targets


def load(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        return None, f"{path}: cannot read report ({error})"
    if not isinstance(report.get("fmax"), dict) or not report["fmax"]:
        return None, f"{path}: report has no fmax section"
    return report, None


def judge(report, expected):
    errors = []
    rows = []
    achieved = {clock_name(key): value for key, value in report["fmax"].items()}
    for name, target in expected.items():
        if name not in achieved:
            if name in NO_FABRIC_PATHS:
                rows.append((name, target, None, "no fabric paths"))
            else:
                rows.append((name, target, None, "MISSING"))
                errors.append(f"{name}: no timing figure in the report")
            continue
        figure = achieved[name]
        constraint = figure["constraint"]
        if constraint < target * (1 - TOLERANCE):
            errors.append(f"{name}: constrained to {constraint:.2f} MHz, target {target:.2f} MHz")
        # the tolerance covers only the rounding of a target in the
        # specification's table (133.33 for 133.333 MHz); the achieved figure
        # must reach the target and the constraint in full
        ok = figure["achieved"] >= max(target, constraint)
        rows.append((name, target, figure["achieved"], "pass" if ok else "FAIL"))
        if not ok:
            errors.append(f"{name}: {figure['achieved']:.2f} MHz against {target:.2f} MHz")
    for name in sorted(set(achieved) - set(expected)):
        rows.append((name, achieved[name]["constraint"], achieved[name]["achieved"], "unlisted"))
        errors.append(f"{name}: clock in the report but not in the constraints")
    return rows, errors


def worst_path(report, clock):
    paths = [p for p in report.get("critical_paths", [])
             if clock_name(p["from"].split()[-1]) == clock and clock_name(p["to"].split()[-1]) == clock]
    if not paths:
        return []
    steps = max(paths, key=lambda p: sum(s["delay"] for s in p["path"]))["path"]
    logic = sum(s["delay"] for s in steps if s["type"] != "routing")
    routing = sum(s["delay"] for s in steps if s["type"] == "routing")
    lines = [f"  {logic + routing:.2f} ns, {logic:.2f} logic and setup, {routing:.2f} routing, {len(steps)} steps",
             f"  from {steps[0]['from']['cell']}",
             f"  to   {steps[-1]['to']['cell']}"]
    total = 0.0
    for step in steps:
        total += step["delay"]
        if step["delay"] >= 0.5:
            where = step.get("net") or step["to"]["cell"]
            lines.append(f"  {total:6.2f} ns  {step['delay']:5.2f}  {step['type']:<8} {where}")
    return lines


def hold_errors(log):
    try:
        text = Path(log).read_text()
    except OSError as error:
        return [f"{log}: cannot read log ({error})"]
    count = len(re.findall(r"Hold/min time violation for", text))
    errors = [f"{log}: {count} hold violations"] if count else []

    # nextpnr goes on after a failed validity check and still exits 0, so every
    # error line other than a missed clock, which the report judges, fails the run
    other = [line for line in text.splitlines()
             if line.startswith("ERROR:") and not line.startswith("ERROR: Max frequency for clock")]
    if other:
        errors.append(f"{log}: {len(other)} other errors, first: {other[0]}")
    return errors


def lpf_errors(path):
    errors = []
    constrained = lpf_targets(path)
    for name, target in TARGETS.items():
        if name not in constrained:
            errors.append(f"{path}: no FREQUENCY constraint for {name}")
        elif constrained[name] < target * (1 - TOLERANCE):
            errors.append(f"{path}: {name} constrained to {constrained[name]} MHz, target {target} MHz")
    return errors


def single(args):
    report, error = load(args.reports[0])
    if error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if args.target:
        expected = {clock_name(key): args.target for key in report["fmax"]}
    else:
        expected = dict(TARGETS)
    errors = lpf_errors(args.lpf) if args.lpf else []
    if args.log:
        errors += hold_errors(args.log)
    rows, found = judge(report, expected)
    errors += found

    print(f"{'clock':<20} {'target':>8} {'achieved':>9}  result")
    for name, target, achieved, result in rows:
        figure = f"{achieved:9.2f}" if achieved is not None else f"{'-':>9}"
        print(f"{name:<20} {target:8.2f} {figure}  {result}")

    clock = PROCESSING if not args.target else next(iter(expected), PROCESSING)
    lines = worst_path(report, clock)
    print(f"\nworst path of {clock}:")
    print("\n".join(lines) if lines else "  none reported")

    for error in errors:
        print(f"error: {error}", file=sys.stderr)
    return 1 if errors else 0


def seeds(args):
    expected = dict(TARGETS)
    lpf_problems = lpf_errors(args.lpf) if args.lpf else []
    results = []
    for path in args.reports:
        report, error = load(path)
        if error:
            results.append((path, None, [error]))
            continue
        rows, errors = judge(report, expected)
        errors += hold_errors(Path(path).parent / "pnr.log")
        results.append((path, {name: (achieved, result) for name, _, achieved, result in rows}, errors))

    names = list(expected)
    header = f"{'clock':<20} {'target':>8}" + "".join(f" {Path(p).parent.name:>10}" for p, _, _ in results)
    print(header)
    for name in names:
        line = f"{name:<20} {expected[name]:8.2f}"
        for _, table, _ in results:
            if table is None:
                line += f" {'no report':>10}"
                continue
            achieved, result = table.get(name, (None, "MISSING"))
            mark = "" if result in ("pass", "no fabric paths") else "!"
            line += f" {(f'{achieved:.2f}' if achieved is not None else '-') + mark:>10}"
        print(line)

    passed = [not errors for _, _, errors in results]
    print("\nseed results: " + ", ".join(f"{Path(p).parent.name} {'pass' if ok else 'FAIL'}"
                                          for (p, _, _), ok in zip(results, passed)))
    for path, _, errors in results:
        for error in errors:
            print(f"error: {Path(path).parent.name}: {error}", file=sys.stderr)
    for error in lpf_problems:
        print(f"error: {error}", file=sys.stderr)
    if lpf_problems or not passed[0] or not any(passed[1:]):
        print("error: the committed seed and at least one other seed must meet every clock", file=sys.stderr)
        return 1
    # A seed without a report did not route (stopped or crashed); a netlist
    # that routes on some seeds only cannot be released.
    unrouted = [Path(p).parent.name for p, table, _ in results if table is None]
    if unrouted:
        print("error: every seed must route; no report from " + ", ".join(unrouted), file=sys.stderr)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="Achieved against target frequency from a nextpnr report")
    parser.add_argument("reports", nargs="+", help="nextpnr --report JSON files")
    parser.add_argument("--lpf", help="constraint file, checked against the specification's targets")
    parser.add_argument("--target", type=float, help="one target in MHz for every clock (out of context)")
    parser.add_argument("--log", help="nextpnr log, checked for hold violations")
    parser.add_argument("--seeds", action="store_true",
                        help="compare seeds, the first is the committed one, each with pnr.log beside its report")
    args = parser.parse_args()
    return seeds(args) if args.seeds else single(args)


if __name__ == "__main__":
    sys.exit(main())
