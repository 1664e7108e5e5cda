#!/usr/bin/env python3
"""Print the RTL files under a top module, one a line; the first folder that defines a module wins."""
import re
import sys
from pathlib import Path

top = sys.argv[1]
folders = [Path(name) for name in sys.argv[2:]] or [Path("rtl")]

text = {}
defined = {}
for path in [path for folder in folders for path in sorted(folder.glob("*.v"))]:
    source = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", path.read_text()), flags=re.S)
    text[path] = source
    for name in re.findall(r"^\s*module\s+(\w+)", source, flags=re.M):
        defined.setdefault(name, path)

if top not in defined:
    sys.exit(f"rtl_files: no module {top} in {' '.join(map(str, folders))}")

needed = []
pending = [top]
while pending:
    name = pending.pop()
    path = defined[name]
    if path in needed:
        continue
    needed.append(path)
    for child in re.findall(r"^\s*(\w+)\s+(?:#\s*\(|\w+\s*\()", text[path], flags=re.M):
        if child in defined and child != name:
            pending.append(child)

print("\n".join(str(path) for path in sorted(needed)))
