#!/usr/bin/env python3
"""Write the design file of ECO 1 from the strip's, with the patched copy's RTL, bench and model."""
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("design", type=Path, help="design file of the released strip")
parser.add_argument("source", type=Path, help="patched copy: holds rtl/, tb/, model/ and tests/cases/")
parser.add_argument("output", type=Path)
parser.add_argument("--runs", type=Path, help="bench runs, one plusargs entry a line, in place of the strip's")
args = parser.parse_args()

design = json.loads(args.design.read_text())


def patched(name):
    path = args.source / name
    if not path.exists():
        sys.exit(f"design_json: {path} is missing from the patched copy")
    return str(path)


design["files"] = [patched(name) for name in design["files"]]
design["bench"]["files"] = [patched(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [patched(name) for name in design["bench"]["data"]]
design["model"] = patched(design["model"])
if args.runs:
    runs = [line.strip() for line in args.runs.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not runs:
        sys.exit(f"design_json: {args.runs} names no run")
    design["bench"]["plusargs"] = runs
args.output.write_text(json.dumps(design, indent=2) + "\n")
