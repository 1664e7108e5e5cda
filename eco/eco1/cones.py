#!/usr/bin/env python3
"""Changed fan-in cones between the released and the resynthesized strip netlist."""
import argparse
import gzip
import hashlib
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("old", type=Path, help="released synthesized netlist")
parser.add_argument("new", type=Path, help="resynthesized netlist")
parser.add_argument("output", type=Path, help="folder for cones.json, cones.tcl and cones.txt")
parser.add_argument("--top", default="strip")
parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="standard cell Liberty files")
parser.add_argument("--macro", type=Path, nargs="+", default=[], help="Liberty views of hard macros")
parser.add_argument("--prefix", default="eco1_", help="prefix of new instance and net names")
args = parser.parse_args()


def fail(message):
    sys.exit(f"cones: {message}")


# Liberty: sequential cells and their clock pins, tie cells and macro names
def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    depth = 0
    cell = None
    for line in opener(path, "rt"):
        header = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if header:
            kind, name = header.groups()
            if kind == "cell" and depth == 1:
                cell = cells.setdefault(name, {"sequential": False, "clocks": set(), "function": {}})
            elif cell is not None and kind in ("ff", "latch"):
                cell["sequential"] = True
            elif cell is not None and kind == "pin":
                cell["pin"] = name
        if cell is not None:
            clock = re.match(r"\s*(clocked_on|enable)\s*:\s*\"([^\"]*)\"", line)
            if clock:
                cell["clocks"].update(re.findall(r"[A-Za-z_]\w*", clock.group(2)))
            function = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if function and "pin" in cell:
                cell["function"][cell["pin"]] = function.group(1).strip()
        depth += line.count("{") - line.count("}")
        if depth <= 1:
            cell = None
    if depth != 0:
        fail(f"{path}: unbalanced braces")
    if not cells:
        fail(f"{path}: no cells")
    return cells


library = {}
for path in args.liberty:
    library.update(read_liberty(path))
macros = set()
for path in args.macro:
    macros.update(read_liberty(path))


# Flat netlist by Yosys, with the library cells and macros as black boxes
def flatten(netlist, scratch):
    output = Path(scratch) / (netlist.stem + "_" + hashlib.sha1(str(netlist).encode()).hexdigest()[:8] + ".json")
    commands = [f"read_liberty -lib {path}" for path in [*args.liberty, *args.macro]]
    commands += [
        f"read_verilog {netlist}",
        f"hierarchy -check -top {args.top}",
        "setattr -mod -unset keep_hierarchy",
        "flatten -noscopeinfo",
        f"write_json {output}",
    ]
    run = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"yosys on {netlist} failed:\n{run.stderr}{run.stdout}")
    return json.loads(output.read_text())["modules"][args.top]


def flat_name(name, attributes):
    # Flattened names keep the hierarchy in hdlname; the database uses '/'
    # and escapes brackets in instance names.
    path = attributes.get("hdlname")
    return "/".join(path.split(" ")) if path else name.lstrip("\\")


def bit_name(port, index, width, offset=0, upto=False):
    if width == 1 and offset == 0:
        return port
    return f"{port}[{offset + (width - 1 - index if upto else index)}]"


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, module):
        self.driver = {}
        self.sinks = []
        self.cells = {}
        self.registers = {}
        self.netnames = {}
        for name, net in module["netnames"].items():
            full = flat_name(name, net.get("attributes", {}))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.netnames or not net["hide_name"]):
                    self.netnames[bit] = bit_name(full, index, len(net["bits"]), net.get("offset", 0),
                                                  bool(net.get("upto", 0)))
        for name, port in module["ports"].items():
            net = module["netnames"].get(name, {})
            for index, bit in enumerate(port["bits"]):
                label = bit_name(name, index, len(port["bits"]), net.get("offset", 0), bool(net.get("upto", 0)))
                if port["direction"] == "input":
                    self.set_driver(bit, ("port", label))
                elif port["direction"] == "output":
                    self.sinks.append((("port", label, ""), bit))
                else:
                    fail(f"inout port {name} is not handled")
        for name, cell in module["cells"].items():
            full = flat_name(name, cell.get("attributes", {}))
            master = cell["type"]
            directions = cell.get("port_directions", {})
            if master in macros:
                kind = "macro"
            elif master in library:
                kind = "register" if library[master]["sequential"] else "logic"
            else:
                fail(f"{full}: cell {master} is in no Liberty file")
            if kind == "register":
                key = register_key(full)
                if key in self.registers:
                    fail(f"registers {self.registers[key]['name']} and {full} share the name {key}")
                self.registers[key] = {"name": full, "master": master}
            constant = None
            if kind == "logic" and all(directions.get(pin) == "output" for pin in cell["connections"]):
                functions = library[master]["function"]
                values = {functions.get(pin) for pin in cell["connections"]}
                if len(values) != 1 or values - {"0", "1"}:
                    fail(f"{full}: {master} has no input and no constant function")
                constant = values.pop()
            self.cells[full] = {"master": master, "kind": kind, "pins": {}}
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin)
                if direction not in ("input", "output"):
                    fail(f"{full}/{pin}: pin direction {direction}")
                for index, bit in enumerate(bits):
                    label = bit_name(pin, index, len(bits))
                    self.cells[full]["pins"][label] = (direction, bit)
                    if direction == "output":
                        if constant is not None:
                            self.set_driver(bit, ("const", constant))
                        elif kind == "logic":
                            self.set_driver(bit, ("cell", full, label))
                        elif kind == "register":
                            self.set_driver(bit, ("register", register_key(full), label))
                        else:
                            self.set_driver(bit, ("macro", full, label))
                    elif kind == "register" and pin not in library[master]["clocks"]:
                        self.sinks.append((("register", register_key(full), label), bit))
                    elif kind == "macro":
                        self.sinks.append((("macro", full, label), bit))
        self.hashes = {}

    def set_driver(self, bit, source):
        if isinstance(bit, int) and bit in self.driver:
            fail(f"net {self.netnames.get(bit, bit)} has two drivers: {self.driver[bit]} and {source}")
        if isinstance(bit, int):
            self.driver[bit] = source

    def source(self, bit):
        if bit in ("0", "1"):
            return ("const", bit)
        if not isinstance(bit, int):
            fail(f"constant '{bit}' in the netlist")
        if bit not in self.driver:
            fail(f"net {self.netnames.get(bit, bit)} has no driver")
        return self.driver[bit]

    # Canonical hash of a net's cone over named leaves
    def cone_hash(self, bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.hashes and self.hashes[top] is not None:
                stack.pop()
                continue
            source = self.source(top)
            if source[0] != "cell":
                self.hashes[top] = hashlib.sha256(repr(source).encode()).hexdigest()
                stack.pop()
                continue
            cell = self.cells[source[1]]
            inputs = sorted((pin, value) for pin, (direction, value) in cell["pins"].items() if direction == "input")
            pending = [value for _, value in inputs
                       if value not in ("0", "1") and self.hashes.get(value) is None]
            if pending:
                if top in self.hashes:
                    fail(f"combinational loop through {source[1]}")
                self.hashes[top] = None
                stack.extend(pending)
                continue
            text = repr((cell["master"], source[2],
                         [(pin, self.hashes.get(value) or repr(("const", value))) for pin, value in inputs]))
            self.hashes[top] = hashlib.sha256(text.encode()).hexdigest()
            stack.pop()
        return self.hashes[bit]

    def cone_cells(self, bit, found, reused=()):
        stack = [bit]
        while stack:
            top = stack.pop()
            source = self.source(top)
            if source[0] == "cell" and source[1] not in found and self.cone_hash(top) not in reused:
                found.add(source[1])
                stack.extend(value for direction, value in self.cells[source[1]]["pins"].values()
                             if direction == "input")


with tempfile.TemporaryDirectory(prefix="cones_") as scratch:
    old = Netlist(flatten(args.old, scratch))
    new = Netlist(flatten(args.new, scratch))

# Registers: the ECO adds and removes none
problems = []
for key in sorted(set(new.registers) - set(old.registers)):
    problems.append(f"register {new.registers[key]['name']} is new")
for key in sorted(set(old.registers) - set(new.registers)):
    problems.append(f"register {old.registers[key]['name']} is gone")
renamed = []
for key in sorted(set(old.registers) & set(new.registers)):
    before, after = old.registers[key], new.registers[key]
    if before["master"] != after["master"]:
        problems.append(f"register {key} changes from {before['master']} to {after['master']}")
    if before["name"] != after["name"]:
        renamed.append((before["name"], after["name"]))
if problems:
    fail("the netlists differ in their registers:\n  " + "\n  ".join(problems))

# Endpoints
old_sinks = dict(old.sinks)
new_sinks = dict(new.sinks)
for name, netlist in (("old", old), ("new", new)):
    if len(dict(netlist.sinks)) != len(netlist.sinks):
        fail(f"an endpoint of the {name} netlist is listed twice")
missing = sorted(set(old_sinks) ^ set(new_sinks))
if missing:
    fail("endpoints in one netlist only: " + ", ".join("/".join(filter(None, sink[1:])) for sink in missing[:20]))
changed = sorted(sink for sink in new_sinks if old.cone_hash(old_sinks[sink]) != new.cone_hash(new_sinks[sink]))

# New cone cells. Where a net of a new cone has the same structure as a net
# of the released netlist, the released gate that drives it is kept and used.
released = {}
for bit, source in sorted(old.driver.items(), key=lambda item: repr(item[1])):
    if source[0] == "cell":
        released.setdefault(old.cone_hash(bit), source[1:])
whole = set()
cells = set()
for sink in changed:
    new.cone_cells(new_sinks[sink], whole)
    new.cone_cells(new_sinks[sink], cells, released)


def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# New cells and nets stay in the top module, so their names hold no hierarchy
# separator, which would make timing look them up in a module of that name.
def new_name(name):
    return db_name(args.prefix + name.replace("/", "_"))


net_names = {}


def reference(bit):
    source = new.source(bit)
    if source[0] == "const":
        return ["const", source[1]]
    if source[0] == "port":
        return ["port", source[1]]
    if source[0] == "macro":
        return ["macro", db_name(source[1]), source[2]]
    if source[0] == "register":
        return ["register", db_name(old.registers[source[1]]["name"]), source[2]]
    if new.cone_hash(bit) in released:
        cell, pin = released[new.cone_hash(bit)]
        return ["cell", db_name(cell), pin]
    if bit not in net_names:
        net_names[bit] = new_name(new.netnames.get(bit, f"n{bit}"))
    return ["net", net_names[bit]]


patch_cells = []
for name in sorted(cells):
    cell = new.cells[name]
    pins = {}
    for pin, (direction, bit) in sorted(cell["pins"].items()):
        if direction == "output":
            if isinstance(bit, int) and bit not in net_names:
                net_names[bit] = new_name(new.netnames.get(bit, f"n{bit}"))
            pins[pin] = ["net", net_names[bit]] if isinstance(bit, int) else ["const", bit]
        else:
            pins[pin] = reference(bit)
    patch_cells.append({"name": new_name(name), "master": cell["master"], "pins": pins})
if len(set(net_names.values())) != len(net_names):
    fail("two new nets share a name")
if len({cell["name"] for cell in patch_cells}) != len(patch_cells):
    fail("two new cells share a name")

endpoints = []
for sink in changed:
    kind, name, pin = sink
    if kind == "register":
        instance = db_name(old.registers[name]["name"])
    elif kind == "macro":
        instance = db_name(name)
    else:
        instance = name
    cone = set()
    new.cone_cells(new_sinks[sink], cone, released)
    endpoints.append({"kind": kind, "instance": instance, "pin": pin, "source": reference(new_sinks[sink]),
                      "cells": sorted(new_name(cell) for cell in cone)})

# Output
args.output.mkdir(parents=True, exist_ok=True)
result = {
    "old": str(args.old),
    "new": str(args.new),
    "endpoints_compared": len(new_sinks),
    "renamed_registers": [{"old": before, "new": after} for before, after in renamed],
    "endpoints": endpoints,
    "cells": patch_cells,
}
(args.output / "cones.json").write_text(json.dumps(result, indent=1) + "\n")


def tcl(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    text = str(value)
    if text and not re.search(r"[\s{}\\\"]", text):
        return text
    if re.search(r"[{}\\]", text) and not re.fullmatch(r"(?:[^{}\\]|\\.)*", text):
        fail(f"name {text} cannot be written to Tcl")
    return "{" + text + "}"


with open(args.output / "cones.tcl", "w") as tcl_file:
    tcl_file.write(f"# Written by eco/eco1/cones.py from {args.old} and {args.new}\n")
    tcl_file.write("set eco_endpoints {\n")
    for endpoint in endpoints:
        tcl_file.write("  " + tcl({key: endpoint[key] for key in ("kind", "instance", "pin", "source")}) + "\n")
    tcl_file.write("}\nset eco_cells {\n")
    for cell in patch_cells:
        tcl_file.write("  " + tcl(cell) + "\n")
    tcl_file.write("}\n")

with open(args.output / "cones.txt", "w") as report:
    reused = {tuple(pin) for cell in patch_cells for pin in cell["pins"].values() if pin[0] == "cell"}
    reused |= {tuple(endpoint["source"]) for endpoint in endpoints if endpoint["source"][0] == "cell"}
    report.write(f"endpoints compared {len(new_sinks)}\nendpoints changed {len(endpoints)}\n"
                 f"cells in the changed cones {len(whole)}\nreleased gate outputs used {len(reused)}\n"
                 f"new cells {len(patch_cells)}\nnew nets {len(net_names)}\n"
                 f"registers renamed {len(renamed)}\n")
    for before, after in renamed:
        report.write(f"renamed {before} {after}\n")
    for endpoint in endpoints:
        report.write(f"changed {endpoint['kind']} {endpoint['instance']} {endpoint['pin']} "
                     f"{len(endpoint['cells'])} cells\n")
print((args.output / "cones.txt").read_text(), end="")
