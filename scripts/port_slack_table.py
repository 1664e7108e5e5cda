#!/usr/bin/env python3
"""Worst slack of each port group of the strip, from a sign-off run's timing tables.

    scripts/port_slack_table.py build/signoff/strip/timing [--mode func]

Reads the per-endpoint slack rows of the sign-off's sta.tsv (setup at SS, hold at FF).
"in" is the worst slack among endpoints whose worst path starts at a port of the
group, "out" the worst slack at the group's output ports. A path from a port that
is not its endpoint's worst is not seen, so "in" is the worst such endpoint, not
the worst path from the group. Exits 1 on a missing table, an unparsed line or a
group with no figure.
"""
import argparse
import fnmatch
import os
import sys

GROUPS = [
    ("``mem_*``", "clk", ["mem_*"]),
    ("``south_*``", "clk", ["south_*"]),
    ("``east_*``", "clk", ["east_*"]),
    ("``ahb_*``", "hclk", ["ahb_*"]),
    ("``tms``, ``tdi``, ``tdo``", "tck", ["tms", "tdi", "tdo"]),
    ("``scan_*``, ``test_mode``", "clk", ["scan_*", "test_mode"]),
]


def fail(message):
    print(f"port_slack_table: FAIL {message}")
    sys.exit(1)


def base(name):
    return name.split("[")[0] if "[" in name else name


def group_of(port):
    for label, _, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base(port), p) or fnmatch.fnmatchcase(port, p) for p in patterns):
            return label
    return None


def read(path):
    ports = {}
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as exc:
        fail(f"unreadable {path}: {exc}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "port":
            if len(fields) < 3:
                fail(f"{path}:{number}: unparsed port line")
            ports[fields[1]] = fields[2]
        elif fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack {fields[4]!r}")
            rows.append((fields[1], fields[2], slack, fields[5], fields[6]))
    if not ports or not rows:
        fail(f"{path}: no port or slack lines")
    return ports, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    worst = {}
    for corner, side, kinds in (("SS", "max", ("setup", "output setup")), ("FF", "min", ("hold", "output hold"))):
        path = os.path.join(args.timing, args.mode, corner, "sta.tsv")
        ports, rows = read(path)
        check = "setup" if side == "max" else "hold"
        for row_side, kind, slack, end, start in rows:
            if row_side != side or kind not in kinds:
                continue
            if kind.startswith("output"):
                if ports.get(end) != "output":
                    fail(f"{path}: output check at {end!r}, which is no output port")
                key = (group_of(end), check, "out")
                point = end
            elif ports.get(start) == "input":
                key = (group_of(start), check, "in")
                point = start
            else:
                continue
            if key[0] is None:
                continue
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, point, end)
    print(f"port_slack_table: mode {args.mode}, setup at SS, hold at FF, in ps, from {args.timing}")
    print(f"{'Ports':30}  {'Clock':5}  {'Setup in':>10}  {'Setup out':>10}  {'Hold in':>10}  {'Hold out':>10}")
    missing = 0
    for label, clock, _ in GROUPS:
        cells = []
        for check, direction in (("setup", "in"), ("setup", "out"), ("hold", "in"), ("hold", "out")):
            if (label, check, direction) not in worst:
                cells.append("none")
                missing += 1
            else:
                cells.append(f"{worst[(label, check, direction)][0] * 1000:+,.1f}")
        print(f"{label:30}  {clock:5}  " + "  ".join(f"{c:>10}" for c in cells))
    for (label, check, direction), (slack, point, end) in sorted(worst.items()):
        print(f"  {label} {check} {direction}: {slack * 1000:+.1f} ps, {point} to {end}")
    if missing:
        fail(f"{missing} figures missing")
    print("port_slack_table: PASS")


if __name__ == "__main__":
    main()
