#!/usr/bin/env python3
"""Early arcs and derated checks for a Liberty view from write_timing_model, from write_timing_view's measurements."""
import argparse
import re
import sys
from pathlib import Path

# write_timing_model's own tables and checks must agree with the nominal measurements to this, in ps.
TOLERANCE_PS = 0.5

DELAY_TYPES = {"rising_edge", "falling_edge", "combinational"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
CLOCK_TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
CHECK_TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
TIME_UNITS_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
# OpenSTA keeps only the first of two timing groups that agree in pins, type and conditions. A condition
# string of its own keeps the early group apart, and sdf_cond is read only when SDF is annotated.
EARLY_CONDITION = 'sdf_cond : "early";'

SPACE = re.compile(r"(?:\s+|/\*.*?\*/|\\\n)+", re.S)
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_.]*")
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


class Failure(Exception):
    pass


class Group:
    def __init__(self, name, args, start):
        self.name = name
        self.args = args
        self.start = start
        self.end = None
        self.groups = []
        self.attributes = {}
        self.spans = {}
        self.complex = []

    def title(self):
        return self.args.strip().strip('"')

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def line_of(text, index):
    return text.count("\n", 0, index) + 1


def skip(text, index):
    match = SPACE.match(text, index)
    return match.end() if match else index


def closing_parenthesis(text, index):
    depth = 0
    while index < len(text):
        character = text[index]
        if character == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise Failure(f"unterminated string at line {line_of(text, index)}")
            index = end + 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Failure("unbalanced parenthesis at the end of the file")


def attribute_end(text, index):
    """End of a simple attribute's value: a semicolon, or the end of its line."""
    while index < len(text):
        character = text[index]
        if character == '"':
            end = text.find('"', index + 1)
            if end < 0:
                raise Failure(f"unterminated string at line {line_of(text, index)}")
            index = end + 1
            continue
        if character == "\\" and text.startswith("\\\n", index):
            index += 2
            continue
        if character in ";\n":
            return index
        index += 1
    return index


def parse_body(text, index, group):
    while True:
        index = skip(text, index)
        if index >= len(text):
            if group.name is None:
                return index
            raise Failure(f"group {group.name} from line {line_of(text, group.start)} is not closed")
        if text[index] == "}":
            if group.name is None:
                raise Failure(f"unexpected '}}' at line {line_of(text, index)}")
            group.end = index + 1
            return index + 1
        match = NAME.match(text, index)
        if not match:
            raise Failure(f"unreadable text at line {line_of(text, index)}: {text[index:index + 30]!r}")
        name = match.group(0)
        start = index
        index = skip(text, match.end())
        if text.startswith(":", index):
            end = attribute_end(text, index + 1)
            group.attributes[name] = text[index + 1:end].strip().strip('"')
            if text.startswith(";", end):
                end += 1
            group.spans[name] = (start, end)
            index = end
        elif text.startswith("(", index):
            close = closing_parenthesis(text, index)
            args = text[index + 1:close - 1]
            index = skip(text, close)
            if text.startswith("{", index):
                child = Group(name, args, start)
                group.groups.append(child)
                index = parse_body(text, index + 1, child)
            else:
                if text.startswith(";", index):
                    index += 1
                group.complex.append((name, args, start, index))
        else:
            raise Failure(f"unreadable statement '{name}' at line {line_of(text, start)}")


def parse(text):
    root = Group(None, "", 0)
    parse_body(text, 0, root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Failure(f"{len(libraries)} library groups, expected 1")
    return libraries[0]


def numbers(args):
    return [float(value) for value in NUMBER.findall(args.replace("\\\n", " "))]


def complex_attribute(group, name):
    found = [entry for entry in group.complex if entry[0] == name]
    return found[0] if found else None


def table_values(table, templates):
    """Index and values of a one-dimensional or scalar table."""
    values_entry = complex_attribute(table, "values")
    if values_entry is None:
        raise Failure(f"{table.name} at line {table.start} has no values")
    values = numbers(values_entry[1])
    if complex_attribute(table, "index_2") is not None:
        raise Failure(f"{table.name} has two dimensions, which is not supported")
    index_entry = complex_attribute(table, "index_1")
    if index_entry is not None:
        index = numbers(index_entry[1])
    else:
        template = templates.get(table.title())
        index = numbers(complex_attribute(template, "index_1")[1]) if template and complex_attribute(template, "index_1") else []
    if len(values) == 1 and len(index) <= 1:
        return [0.0], values
    if len(index) != len(values) or len(index) < 2:
        raise Failure(f"{table.name} has {len(values)} values on an index of {len(index)}")
    return index, values


def lookup(index, values, load):
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (load - low) * (values[segment + 1] - values[segment]) / (high - low)


def read_measurements(path):
    delays = {}
    checks = {}
    unchecked = set()
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"no measurements: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        # Inputs that reach registers only under a path delay exception
        if fields[0] == "unchecked" and len(fields) == 2:
            unchecked.add(fields[1])
            continue
        if len(fields) != 7 or fields[0] not in ("delay", "check") or fields[4] not in ("rise", "fall"):
            raise Failure(f"{path}:{number}: unreadable line")
        try:
            first, second = float(fields[5]), float(fields[6])
        except ValueError:
            raise Failure(f"{path}:{number}: unreadable line")
        key = tuple(fields[1:5])
        table = delays if fields[0] == "delay" else checks
        if key in table:
            raise Failure(f"{path}:{number}: {' '.join(key)} is measured twice")
        table[key] = (first, second)
    if not delays and not checks:
        raise Failure(f"{path} holds no measurements")
    return delays, checks, unchecked


def pins_of(group):
    for child in group.groups:
        if child.name == "pin":
            yield child
        elif child.name == "bus":
            yield from pins_of(child)


def indentation(text, index):
    line_start = text.rfind("\n", 0, index) + 1
    prefix = text[line_start:index]
    return prefix if not prefix.strip() else ""


def shifted(args, shift):
    return NUMBER.sub(lambda match: f"{float(match.group(0)) + shift:.5f}", args)


def early_group(text, timing, shift_by_transition):
    """Copy of a late timing group with sdf_cond set and its delay tables shifted, which OpenSTA keeps as a second arc."""
    edits = []
    anchor = timing.spans.get("timing_type") or timing.spans.get("related_pin")
    edits.append((anchor[1], anchor[1], "\n" + indentation(text, anchor[0]) + EARLY_CONDITION))
    for table in timing.groups:
        if table.name in DELAY_TABLES:
            name, args, start, end = complex_attribute(table, "values")
            replacement = f"values({shifted(args, shift_by_transition[DELAY_TABLES[table.name]])});"
            edits.append((start, end, replacement))
    copy = text[timing.start:timing.end]
    for start, end, replacement in sorted(edits, reverse=True):
        copy = copy[:start - timing.start] + replacement + copy[end - timing.start:]
    return "\n" + indentation(text, timing.start) + copy


def build(late_path, measured_path, output_path):
    try:
        text = Path(late_path).read_text()
    except OSError as error:
        raise Failure(f"no Liberty view: {error}")
    library = parse(text)
    unit = library.attributes.get("time_unit", "").replace(" ", "")
    if unit not in TIME_UNITS_PS:
        raise Failure(f"time unit '{unit}' not supported")
    unit_ps = TIME_UNITS_PS[unit]
    templates = {template.title(): template for template in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"{len(cells)} cells in {late_path}, expected 1")
    delays, checks, unchecked = read_measurements(measured_path)

    edits = []
    problems = []
    used_delays = set()
    used_checks = set()
    early_arcs = 0
    widest = (0.0, "")
    largest_derate = (0.0, "")
    kept = []
    seen = set()
    for pin in pins_of(cells[0]):
        pin_name = pin.title()
        load = float(pin.attributes.get("capacitance", "0") or 0)
        for timing in pin.children("timing"):
            if "sdf_cond" in timing.attributes or "when" in timing.attributes:
                raise Failure(f"{pin_name} already has a conditional arc, so {late_path} is no late-only view")
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            group_key = (pin_name, related, kind)
            if group_key in seen:
                raise Failure(f"{pin_name} has two {kind} groups from {related}")
            seen.add(group_key)
            if kind in CLOCK_TREE_TYPES:
                continue
            if kind in DELAY_TYPES:
                tables = [table for table in timing.groups if table.name in DELAY_TABLES]
                if not tables:
                    problems.append(f"{pin_name} from {related}: {kind} group without delay tables")
                    continue
                shifts = {}
                for table in tables:
                    transition = DELAY_TABLES[table.name]
                    key = group_key + (transition,)
                    if key not in delays:
                        problems.append(f"{' '.join(key)}: no measurement")
                        continue
                    used_delays.add(key)
                    early, late = delays[key]
                    index, values = table_values(table, templates)
                    model = lookup(index, values, load) * unit_ps
                    if abs(model - late) > TOLERANCE_PS:
                        problems.append(f"{' '.join(key)}: late table reads {model:.2f} ps at {load} against {late:.2f} ps measured")
                    if early > late + TOLERANCE_PS:
                        problems.append(f"{' '.join(key)}: early {early:.2f} ps after late {late:.2f} ps")
                    shifts[transition] = (early - late) / unit_ps
                    if late - early > widest[0]:
                        widest = (late - early, " ".join(key))
                if len(shifts) < len(tables):
                    continue
                edits.append((timing.end, timing.end, early_group(text, timing, shifts)))
                early_arcs += 1
            elif kind in CHECK_TYPES:
                for table in timing.groups:
                    if table.name not in CHECK_TABLES:
                        continue
                    key = group_key + (CHECK_TABLES[table.name],)
                    if key not in checks and pin_name in unchecked:
                        # write_timing_model times such an input as if it had no exception; its check stays as written
                        kept.append(" ".join(key))
                        continue
                    if key not in checks:
                        problems.append(f"{' '.join(key)}: no measurement")
                        continue
                    used_checks.add(key)
                    nominal, derated = checks[key]
                    index, values = table_values(table, templates)
                    if len(values) != 1:
                        raise Failure(f"{' '.join(key)}: check table with {len(values)} values is not supported")
                    if abs(values[0] * unit_ps - nominal) > TOLERANCE_PS:
                        problems.append(f"{' '.join(key)}: view reads {values[0] * unit_ps:.2f} ps against {nominal:.2f} ps measured")
                    name, args, start, end = complex_attribute(table, "values")
                    edits.append((start, end, f'values("{derated / unit_ps:.5f}");'))
                    if abs(derated - nominal) > abs(largest_derate[0]):
                        largest_derate = (derated - nominal, " ".join(key))
            else:
                problems.append(f"{pin_name} from {related}: timing type {kind} is not handled")
    for key in sorted(set(delays) - used_delays):
        problems.append(f"{' '.join(key)}: measured, but the view has no such timing group or table")
    for key in sorted(set(checks) - used_checks):
        problems.append(f"{' '.join(key)}: measured check, but the view has no such timing group or table")
    if problems:
        shown = "; ".join(problems[:5])
        raise Failure(f"{len(problems)} problems in {late_path}: {shown}" + ("; ..." if len(problems) > 5 else ""))
    if early_arcs == 0:
        raise Failure(f"no output arc in {late_path}")

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    Path(output_path).write_text(text)
    summary = (f"{early_arcs} early arcs, {len(used_checks)} checks derated; widest early-late spread "
               f"{widest[0]:.1f} ps at {widest[1]}, largest check change {largest_derate[0]:+.1f} ps at {largest_derate[1]}")
    if kept:
        summary += f"; {len(kept)} checks of inputs under a path delay exception kept as written: {', '.join(kept)}"
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("late", help="Liberty view from write_timing_model")
    parser.add_argument("measured", help="measurements from write_timing_view")
    parser.add_argument("output", help="Liberty view to write")
    args = parser.parse_args()
    try:
        summary = build(args.late, args.measured, args.output)
    except Failure as failure:
        print(f"liberty_early_arcs: FAIL {failure}")
        sys.exit(1)
    print(f"liberty_early_arcs: PASS {args.output}: {summary}")


if __name__ == "__main__":
    main()
