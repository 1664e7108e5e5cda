"""Stream a routed DEF to GDS, merging the library and block GDS files.

Run under KLayout: klayout -zz -rd design_name=TOP -rd in_def=DEF -rd in_files="GDS ..."
-rd tech_file=LYT -rd out_file=GDS -r scripts/stream_gds.py. GDS_ALLOW_EMPTY in the
environment is a regular expression of cells that may stay empty (SRAM abstracts).

It does what the flow's def2stream.py does (read the DEF with the technology's LEFs,
clear every cell but the top and the vias, read the GDS files, copy the top's tree,
check for empty and orphan cells), with one difference. def2stream.py reads each GDS
file into the layout with KLayout's default conflict rule, which adds a cell's shapes
to a cell of the same name already read. A library cell that both the cell library's
GDS and a hardened block's GDS define (the block's GDS carries the cells that it
places) then holds every shape twice. Here each GDS file is read with the rule that
overwrites, so every cell is streamed once; and before a file is read, each cell that
it shares with the layout (other than a cell cleared above) must have the same shapes
in both, so no overwrite can change a cell's layout without an error. The one
exception is a via that the DEF generated under the name of one of the block's
with other shapes: the top level's keeps its shapes under the name with the
design's name appended, and the block's keeps its own name.
"""

import os
import re
import sys

try:
    import pya
except ImportError:
    pya = None


def cell_shapes(layout, cell):
    """Shapes of one cell, without its children, as a sorted list per layer."""
    out = {}
    for li in layout.layer_indexes():
        info = layout.get_info(li)
        shapes = sorted(str(s) for s in cell.shapes(li).each())
        if shapes:
            out[(info.layer, info.datatype)] = shapes
    insts = sorted("%s %s" % (layout.cell(i.cell_index).name, i.trans) for i in cell.each_inst())
    return out, insts


def merge(pya_mod, tech_file, in_def, design_name, in_files, out_file, allow_empty):
    errors = 0
    tech = pya_mod.Technology()
    tech.load(tech_file)
    main = pya_mod.Layout()
    main.read(in_def, tech.load_layout_options)

    top_index = main.cell(design_name).cell_index()
    cleared = set()
    for cell in main.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_") \
                and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
            cleared.add(cell.name)

    overwrite = pya_mod.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = pya_mod.LoadLayoutOptions.OverwriteCell
    for fn in in_files.split():
        print("[INFO] merging %s" % fn)
        incoming = pya_mod.Layout()
        incoming.read(fn)
        shared = 0
        renamed = 0
        for cell in incoming.each_cell():
            if not main.has_cell(cell.name) or cell.name in cleared and main.cell(cell.name).is_empty():
                continue
            shared += 1
            if cell_shapes(incoming, cell) != cell_shapes(main, main.cell(cell.name)):
                if cell.name.startswith("VIA_") and cell.name not in cleared:
                    # A via that the DEF generated under the same name as one of the
                    # block's, with other shapes: the layout's own keeps its shapes
                    # under a new name, and the block's keeps its name.
                    new_name = cell.name + "_" + design_name
                    if main.has_cell(new_name):
                        print("[ERROR] cell '%s' exists already" % new_name)
                        errors += 1
                    main.rename_cell(main.cell(cell.name).cell_index(), new_name)
                    print("[INFO] via '%s' of %s differs from the one in %s: %s's is renamed '%s'"
                          % (cell.name, design_name, os.path.basename(fn), design_name, new_name))
                    renamed += 1
                else:
                    print("[ERROR] cell '%s' in %s differs from the cell of that name already read"
                          % (cell.name, fn))
                    errors += 1
        print("[INFO] %s: %d cells, %d already read, %d of them with the same shapes, %d vias renamed"
              % (os.path.basename(fn), incoming.cells(), shared, shared - renamed - errors, renamed))
        main.read(fn, overwrite)
        # A cell read from a file is no longer an empty placeholder.
        cleared = {name for name in cleared if main.cell(name).is_empty()}

    out = pya_mod.Layout()
    out.dbu = main.dbu
    top = out.create_cell(design_name)
    top.copy_tree(main.cell(design_name))

    regex = re.compile(allow_empty) if allow_empty else None
    for cell in out.each_cell():
        if cell.is_empty():
            if regex is not None and regex.match(cell.name):
                print("[WARNING] cell '%s' is empty, as GDS_ALLOW_EMPTY allows" % cell.name)
            else:
                print("[ERROR] cell '%s' has no GDS and is empty" % cell.name)
                errors += 1
        if cell.name != design_name and cell.parent_cells() == 0:
            print("[ERROR] orphan cell '%s'" % cell.name)
            errors += 1

    out.write(out_file)
    print("[INFO] wrote %s: %d cells, %d errors" % (out_file, out.cells(), errors))
    return errors


if pya is not None:
    try:
        args = dict(tech_file=tech_file, in_def=in_def, design_name=design_name,  # noqa: F821
                    in_files=in_files, out_file=out_file)  # noqa: F821
    except NameError as exc:
        print("[ERROR] missing -rd argument: %s" % exc)
        sys.exit(2)
    sys.exit(1 if merge(pya, allow_empty=os.environ.get("GDS_ALLOW_EMPTY", ""), **args) else 0)
