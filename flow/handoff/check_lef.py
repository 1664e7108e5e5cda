#!/usr/bin/env python3
"""An abstract LEF holds its macro, signal pins, obstructions and the supply pins on the top metal."""
import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def fail(message):
    print(f"check_lef: FAIL {message}")
    sys.exit(1)


def read_macro(text, name):
    """Pins as {name: (use, {layer: rectangles})}, and the obstruction layers, of MACRO name."""
    match = re.search(rf"^\s*MACRO\s+{re.escape(name)}\s*$(.*?)^\s*END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not match:
        return None, None
    body = match.group(1)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin.group(2), re.M)
        pins[pin.group(1)] = (use.group(1) if use else "", layer_rectangles(pin.group(2)))
    obstructions = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return pins, layer_rectangles(obstructions.group(1)) if obstructions else {}


def layer_rectangles(text):
    count = {}
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer:
            count[layer] = count.get(layer, 0) + 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("macro")
    parser.add_argument("top_layer")
    args = parser.parse_args()

    path = Path(args.lef)
    if not path.is_file():
        fail(f"no such file {args.lef}")
    pins, obstructions = read_macro(path.read_text(), args.macro)
    if pins is None:
        fail(f"no MACRO {args.macro} in {args.lef}")

    problems = []
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            problems.append(f"no PIN {supply}")
            continue
        found_use, layers = pins[supply]
        if found_use != use:
            problems.append(f"PIN {supply} has USE {found_use or 'none'}, not {use}")
        if not layers.get(args.top_layer):
            problems.append(f"PIN {supply} has no shape on {args.top_layer} (only {', '.join(layers) or 'none'})")
    signals = [name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")]
    if not signals:
        problems.append("no signal pins")
    if not obstructions:
        problems.append("no obstructions")
    if problems:
        fail(f"{args.lef}: " + "; ".join(problems))

    supplies = ", ".join(f"{supply} {pins[supply][1][args.top_layer]} shapes" for supply in SUPPLIES)
    print(f"check_lef: PASS {args.macro}: {len(signals)} signal pins, {supplies} on {args.top_layer}, "
          f"obstructions on {' '.join(obstructions)}")


if __name__ == "__main__":
    main()
