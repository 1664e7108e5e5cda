#!/usr/bin/env python3
"""Table of the flat timing reports, one MODE_CORNER.rpt for each mode and corner."""
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture", "mbist")
# Setup at the slow corner, hold at both
CHECKS = {"SS": ("setup", "hold"), "FF": ("hold",)}
SCOPES = {"setup": ("all", "registers"), "hold": ("all", "registers", "pe-internal", "pe-boundary")}
LINE = re.compile(r"^flat (\S+) (\S+) (setup|hold) (all|registers|pe-internal|pe-boundary) (-?\d+\.\d) (\S+) (\S+)$")
DERATE = re.compile(r"^derate (\S+) (\S+) (\S+) early (\d+(?:\.\d+)?) late (\d+(?:\.\d+)?) instances (\d+)$")


def read(path, mode, corner, problems, derates):
    """Summary lines of one report: {(check, scope): (slack, start, end)}, and its derates into derates."""
    found = {}
    try:
        text = path.read_text()
    except OSError as error:
        problems.append(f"{path}: {error.strerror}")
        return found
    own = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("Error"):
            problems.append(f"{path}:{number}: {line.strip()}")
        if line.startswith("derate "):
            match = DERATE.match(line.strip())
            if not match or (match[1], match[2]) != (mode, corner) or int(match[6]) == 0:
                problems.append(f"{path}:{number}: unreadable derate line '{line.strip()}'")
            else:
                own[match[3]] = (match[4], match[5], int(match[6]))
            continue
        if not line.startswith("flat "):
            continue
        match = LINE.match(line.strip())
        if not match:
            problems.append(f"{path}:{number}: unreadable line '{line.strip()}'")
            continue
        if (match[1], match[2]) != (mode, corner):
            problems.append(f"{path}:{number}: line of {match[1]} {match[2]} in the report of {mode} {corner}")
            continue
        key = (match[3], match[4])
        if key in found:
            problems.append(f"{path}:{number}: second {match[3]} {match[4]} line")
        found[key] = (float(match[5]), match[6], match[7])
    # The SRAM macros' derate must have reached the run, the same in every report
    if not own:
        problems.append(f"{mode} {corner}: no library-cell derate line")
    elif derates.setdefault("first", own) != own:
        problems.append(f"{mode} {corner}: derates {own} differ from those of the first report")
    return found


def main():
    parser = argparse.ArgumentParser(description="Summary of the flat timing reports")
    parser.add_argument("folder", help="folder with MODE_CORNER.rpt from scripts/flat_timing.tcl")
    parser.add_argument("--modes", nargs="+", default=list(MODES), choices=MODES)
    args = parser.parse_args()

    problems = []
    results = {}
    derates = {}
    for mode in args.modes:
        for corner, checks in CHECKS.items():
            found = read(Path(args.folder) / f"{mode}_{corner}.rpt", mode, corner, problems, derates)
            for check in checks:
                for scope in SCOPES[check]:
                    if (check, scope) in found:
                        results[(mode, corner, check, scope)] = found[(check, scope)]
                    else:
                        problems.append(f"{mode} {corner}: no {check} {scope} line")

    # Worst slack of each mode and corner (ps)
    scopes = ("all", "registers", "pe-internal", "pe-boundary")
    print(f"{'mode':<8} {'corner':<6} {'check':<6} " + " ".join(f"{scope:>12}" for scope in scopes))
    for mode in args.modes:
        for corner, checks in CHECKS.items():
            for check in checks:
                cells = []
                for scope in scopes:
                    result = results.get((mode, corner, check, scope))
                    cells.append("" if scope not in SCOPES[check] else "missing" if result is None
                                 else f"{result[0]:+.1f}")
                print(f"{mode:<8} {corner:<6} {check:<6} " + " ".join(f"{cell:>12}" for cell in cells))

    # Library-cell derates
    print()
    for name, (early, late, instances) in sorted(derates.get("first", {}).items()):
        print(f"derate {name}: early {early}, late {late}, on {instances} instances")

    # Worst paths
    print()
    for (mode, corner, check, scope), (slack, start, end) in results.items():
        print(f"{mode} {corner} {check} {scope}: {slack:+.1f} ps, {start} to {end}")

    # Negative slacks
    misses = [(key, result) for key, result in results.items() if result[0] < 0]
    print()
    for (mode, corner, check, scope), (slack, start, end) in misses:
        print(f"FAIL {mode} {corner} {check} {scope}: {slack:+.1f} ps, {start} to {end}")
    for problem in problems:
        print(f"FAIL {problem}")
    failed = len(misses) + len(problems)
    verdict = f"FAIL {len(misses)} negative, {len(problems)} missing or unreadable" if failed else "PASS"
    print(f"flat_summary: {verdict}, {len(results)} figures from {len(args.modes)} modes")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
