#!/usr/bin/env python3
"""Summary of router markers (scripts/drc_markers.tcl) against the sign-off DRC run.

    drc_markers_summary.py MARKERS.tsv [--signoff-drc build/signoff/strip/drc]

Counts the markers by rule and layer, and by place. With --signoff-drc, each
marker is also looked up in the sign-off's DRC folder: whether it lies in one
of the windows that the deck ran on (window*.gds, by the extent common to its
M2 to M6 shapes) and
whether the deck reported any marker within 0.2 um of it (violations.txt, any
rule, the stock ones that the sign-off does not judge included). Exits 1 on a
file that can't be read or a line that can't be parsed.
"""

import argparse
import glob
import os
import sys
from collections import Counter

REACH = 0.2


def fail(message):
    print(f"drc_markers_summary: FAIL {message}")
    sys.exit(1)


def read_markers(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as exc:
        fail(f"unreadable {path}: {exc}")
    if not lines or not lines[0].startswith("rule\tlayer"):
        fail(f"{path}: no header")
    markers = []
    for number, line in enumerate(lines[1:], 2):
        parts = line.split("\t")
        if len(parts) < 7:
            fail(f"{path}:{number}: unparsed line: {line}")
        try:
            box = tuple(float(value) for value in parts[2:6])
        except ValueError:
            fail(f"{path}:{number}: unparsed box: {line}")
        markers.append({"rule": parts[0], "layer": parts[1], "box": box, "place": parts[6],
                        "sources": parts[7] if len(parts) > 7 else ""})
    return markers


def read_signoff(folder):
    try:
        import klayout.db as db
    except ImportError:
        fail("no klayout module in this Python (use $PYTHON_EXE)")
    windows = []
    bare = []
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    for path in paths:
        # A window holds every shape that touches it, whole, so its extent is
        # taken as the box common to its M2 to M6 shapes (ASAP7 layers 20 to 60),
        # which run across it in both directions.
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = None
        for layer in (20, 30, 40, 50, 60):
            index = layout.find_layer(layer, 0)
            if index is None:
                continue
            extent = top.dbbox_per_layer(index)
            if extent.empty():
                continue
            box = extent if box is None else box & extent
        if box is None or box.empty():
            # no M2 to M6 shape, so no router marker can lie in it
            bare.append(os.path.basename(path))
            continue
        windows.append((box.left, box.bottom, box.right, box.top))
    if not paths:
        fail(f"no window*.gds in {folder}")
    if bare:
        print(f"{len(bare)} of {len(paths)} windows hold no M2 to M6 shape, and so no router marker: "
              f"{', '.join(bare[:5])}" + (f" and {len(bare) - 5} more" if len(bare) > 5 else ""))
    deck = []
    path = os.path.join(folder, "violations.txt")
    try:
        lines = open(path).read().splitlines()
    except OSError as exc:
        fail(f"unreadable {path}: {exc}")
    for number, line in enumerate(lines, 1):
        parts = line.split()
        if len(parts) != 5:
            fail(f"{path}:{number}: unparsed line: {line}")
        deck.append((parts[0], *(float(value) for value in parts[1:])))
    return windows, deck


def overlaps(a, b, reach=0.0):
    return a[0] <= b[2] + reach and a[2] >= b[0] - reach and a[1] <= b[3] + reach and a[3] >= b[1] - reach


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("markers")
    parser.add_argument("--signoff-drc")
    args = parser.parse_args()
    markers = read_markers(args.markers)
    print(f"{len(markers)} markers in {args.markers}")
    by_rule = Counter((m["rule"], m["layer"]) for m in markers)
    print("by rule and layer:")
    for (rule, layer), count in sorted(by_rule.items(), key=lambda item: -item[1]):
        print(f"  {count:6d}  {rule} on {layer}")
    print("by place:")
    for place, count in Counter(m["place"] for m in markers).most_common():
        print(f"  {count:6d}  {place}")
    if args.signoff_drc:
        windows, deck = read_signoff(args.signoff_drc)
        inside = [m for m in markers if any(overlaps(m["box"], w) and
                                            w[0] <= m["box"][0] and m["box"][2] <= w[2] and
                                            w[1] <= m["box"][1] and m["box"][3] <= w[3] for w in windows)]
        seen = Counter()
        for marker in inside:
            rules = sorted({d[0] for d in deck if overlaps(marker["box"], d[1:], REACH)})
            seen[", ".join(rules) or "none"] += 1
        print(f"sign-off DRC: {len(windows)} windows, {len(deck)} deck markers (any rule); "
              f"{len(inside)} of {len(markers)} router markers lie in a window")
        print(f"deck markers within {REACH} um of those router markers:")
        for rules, count in seen.most_common():
            print(f"  {count:6d}  {rules}")


if __name__ == "__main__":
    main()
