"""The strip's GDS holds each PE as a placed instance of the PE's own GDS cell (run with $PYTHON_EXE)."""
import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

# DEF orientation as a KLayout rotation code and mirror flag
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}
SHAPE_KINDS = ["box", "polygon", "simple_polygon", "path", "text", "edge", "edge_pair", "point"]

problems = []


def fail(message):
    print(f"check_gds_hierarchy: FAIL {message}")
    sys.exit(1)


def mismatch(message):
    problems.append(message)
    print(f"check_gds_hierarchy: mismatch {message}")


def read_gds(path):
    if not os.path.isfile(path):
        fail(f"no such file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"unreadable {path}: {error}")
    return layout


def shape_key(shape):
    for kind in SHAPE_KINDS:
        if getattr(shape, f"is_{kind}")():
            return f"{kind} {getattr(shape, 'd' + kind)}"
    return f"other {shape}"


def contents(layout, cell):
    """Shapes by layer and child instances, in um, free of the layout's own cell and layer indexes."""
    shapes = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            shapes[(info.layer, info.datatype, shape_key(shape))] += 1
    children = Counter()
    for inst in cell.each_inst():
        key = (inst.cell.name, str(inst.dcplx_trans))
        if inst.is_regular_array():
            key += (str(inst.da), str(inst.db), inst.na, inst.nb)
        children[key] += 1
    return shapes, children


def layer_counts(shapes):
    counts = Counter()
    for (layer, datatype, _), number in shapes.items():
        counts[f"{layer}/{datatype}"] += number
    return counts


def def_placements(path, master):
    """Name, location in um and orientation of every DEF component of this master."""
    if not os.path.isfile(path):
        fail(f"no such file {path}")
    units = None
    placements = []
    statement = ""
    in_components = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not in_components:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                fail(f"{path}: unreadable component '{' '.join(words[:6])}'")
            if words[2] != master:
                continue
            found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            if found is None:
                placements.append((words[1], None, None))
                continue
            location = (int(found.group(2)), int(found.group(3)))
            placements.append((words[1], location, found.group(4)))
    if units is None or not in_components:
        fail(f"{path}: no UNITS or COMPONENTS section")
    return units, placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("strip_gds")
    parser.add_argument("pe_gds")
    parser.add_argument("strip_def")
    parser.add_argument("--top", default="strip")
    parser.add_argument("--cell", default="pe")
    parser.add_argument("--outline", default="235/0", help="layer/datatype of the die outline")
    args = parser.parse_args()

    strip = read_gds(args.strip_gds)
    pe = read_gds(args.pe_gds)

    # cells and top
    top = strip.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.strip_gds}")
    own = pe.cell(args.cell)
    if own is None:
        fail(f"no cell {args.cell} in {args.pe_gds}")
    merged = strip.cell(args.cell)
    if merged is None:
        fail(f"no cell {args.cell} in {args.strip_gds}: the PE was dropped, renamed or flattened")
    tops = sorted(cell.name for cell in strip.top_cells())
    if tops != [args.top]:
        mismatch(f"top cells of {args.strip_gds} are {', '.join(tops)}")

    # KLayout renames a clashing cell to NAME$N
    renamed = sorted(cell.name for cell in strip.each_cell() if re.search(r"\$\d+$", cell.name))
    if renamed:
        mismatch(f"{len(renamed)} renamed cells: {', '.join(renamed[:5])}")

    # PE cell itself
    shapes, children = contents(strip, merged)
    own_shapes, own_children = contents(pe, own)
    if children != own_children:
        lost = sum((own_children - children).values())
        extra = sum((children - own_children).values())
        example = next(iter((own_children - children) or (children - own_children)))
        mismatch(f"{args.cell} child instances: {lost} missing and {extra} extra against {args.pe_gds}, "
                 f"such as {example[0]} at {example[1]}")
    if shapes != own_shapes:
        counts, own_counts = layer_counts(shapes), layer_counts(own_shapes)
        layers = sorted(set(counts) | set(own_counts))
        differ = [f"{layer} {counts[layer]} against {own_counts[layer]}" for layer in layers
                  if counts[layer] != own_counts[layer]]
        mismatch(f"{args.cell} own shapes differ: {', '.join(differ) or 'equal counts, other geometry'}")
    print(f"check_gds_hierarchy: {args.cell} holds {sum(children.values())} instances and "
          f"{sum(shapes.values())} shapes on {len(layer_counts(shapes))} layers, "
          f"{'as' if (children, shapes) == (own_children, own_shapes) else 'unlike'} {args.pe_gds}")

    # cells below the PE, by name
    below = {strip.cell(index).name: strip.cell(index) for index in merged.called_cells()}
    own_below = {pe.cell(index).name: pe.cell(index) for index in own.called_cells()}
    dropped = sorted(set(own_below) - set(below))
    added = sorted(set(below) - set(own_below))
    if dropped:
        mismatch(f"{len(dropped)} cells below {args.cell} missing: {', '.join(dropped[:5])}")
    if added:
        mismatch(f"{len(added)} cells below {args.cell} not in {args.pe_gds}: {', '.join(added[:5])}")

    # Same geometry is required, and each shape once: a cell read from the
    # kit's GDS and again from the PE's holds each shape twice.
    repeated = []
    for name in sorted(set(below) & set(own_below)):
        cell_shapes, cell_children = contents(strip, below[name])
        own_cell_shapes, own_cell_children = contents(pe, own_below[name])
        if set(cell_shapes) != set(own_cell_shapes) or set(cell_children) != set(own_cell_children):
            mismatch(f"cell {name} has other shapes or instances than in {args.pe_gds}")
        elif (cell_shapes, cell_children) != (own_cell_shapes, own_cell_children):
            repeated.append(name)
    vias = sum(1 for name in below if name.startswith("VIA_"))
    empty = sorted(name for name, cell in below.items() if cell.is_empty())
    print(f"check_gds_hierarchy: {len(below)} cells below {args.cell} ({vias} via cells, "
          f"{len(below) - vias - len(empty)} library cells, empty: {', '.join(empty) or 'none'}), "
          f"{len(dropped)} missing, {len(added)} added")
    if repeated:
        mismatch(f"{len(repeated)} of them hold some shapes more than once in {args.strip_gds}, "
                 f"with the same geometry (such as {', '.join(repeated[:3])}): a cell read twice")
    else:
        print(f"check_gds_hierarchy: no cell below {args.cell} holds a shape twice")

    # placements against the DEF
    outline_layer = strip.find_layer(*(int(part) for part in args.outline.split("/")))
    outline = db.Region()
    if outline_layer is not None:
        outline = db.Region(merged.shapes(outline_layer))
    if outline.is_empty():
        fail(f"no outline on {args.outline} in {args.cell}")
    outline_box = outline.bbox()
    units, placements = def_placements(args.strip_def, args.cell)
    scale = 1.0 / (units * strip.dbu)
    expected = Counter()
    for name, location, orientation in placements:
        if location is None or orientation not in ORIENTATIONS:
            mismatch(f"{name} is not placed in {args.strip_def}")
            continue
        rotation, mirror = ORIENTATIONS[orientation]
        turned = db.Trans(rotation, mirror, 0, 0) * outline_box
        origin = db.Point(round(location[0] * scale), round(location[1] * scale))
        expected[str(db.Trans(rotation, mirror, origin - turned.p1))] += 1

    placed = Counter()
    for parent_inst in merged.each_parent_inst():
        parent = strip.cell(parent_inst.parent_cell_index())
        inst = parent_inst.child_inst()
        if parent.name != args.top:
            mismatch(f"{args.cell} is placed inside {parent.name}")
        if inst.is_complex():
            mismatch(f"{args.cell} is placed scaled or at an odd angle: {inst.dcplx_trans}")
        array = inst.cell_inst
        rows, columns = (array.na, array.nb) if array.is_regular_array() else (1, 1)
        for i in range(rows):
            for j in range(columns):
                placed[str(db.Trans(array.a * i + array.b * j) * array.trans)] += 1
    if placed != expected:
        mismatch(f"{args.cell} placements {sum(placed.values())} in {args.strip_gds} and "
                 f"{sum(expected.values())} in {args.strip_def}; unmatched GDS: "
                 f"{', '.join(sorted(placed - expected)[:4]) or 'none'}, unmatched DEF: "
                 f"{', '.join(sorted(expected - placed)[:4]) or 'none'}")
    names = sorted(name for name, _, _ in placements)
    print(f"check_gds_hierarchy: {sum(placed.values())} placements of {args.cell} in {args.top}, "
          f"{sum(expected.values())} in {args.strip_def} ({', '.join(names)}), "
          f"{'all' if placed == expected else 'not all'} at the DEF's location and orientation")

    if problems:
        fail(f"{len(problems)} mismatches")
    print(f"check_gds_hierarchy: PASS {args.cell} is placed {sum(placed.values())} times as an instance "
          f"of its own GDS cell")


if __name__ == "__main__":
    main()
