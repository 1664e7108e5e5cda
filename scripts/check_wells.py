"""Every merged n-well of a GDS top cell holds a tap cell's active (run with $PYTHON_EXE)."""
import argparse
import fnmatch
import os
import sys

import klayout.db as db

# ASAP7 well drawing and active drawing, as in the kit's KLayout layer properties
NWELL = (1, 0)
ACTIVE = (11, 0)


def fail(message):
    print(f"check_wells: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("tap", nargs="?", default="TAPCELL_ASAP7_75t_*")
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail(f"no such file {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"unreadable {args.gds}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")

    # tap masters under the top cell
    used = set(top.called_cells()) | {top.cell_index()}
    taps = [index for index in used if fnmatch.fnmatchcase(layout.cell_name(index), args.tap)]
    if not taps:
        fail(f"no tap cell {args.tap} under {args.top}")

    nwell = layout.find_layer(*NWELL)
    active = layout.find_layer(*ACTIVE)
    if nwell is None or active is None:
        fail(f"no layer {NWELL[0]}/{NWELL[1]} or {ACTIVE[0]}/{ACTIVE[1]} in {args.gds}")

    # merged n-wells, hierarchical
    store = db.DeepShapeStore()
    store.threads = 2
    wells = db.Region(top.begin_shapes_rec(nwell), store).merged()

    # tap contacts
    shapes = top.begin_shapes_rec(active)
    shapes.unselect_all_cells()
    shapes.select_cells(taps)
    contacts = db.Region(shapes, store)

    if wells.is_empty():
        fail(f"no n-well shapes in {args.top}")
    if contacts.is_empty():
        fail(f"no active in the tap cells of {args.top}")

    # verdict
    total = wells.count()
    untapped = wells.not_overlapping(contacts)
    if untapped.is_empty():
        print(f"check_wells: PASS {total} wells, all tapped")
        return
    centres = sorted(polygon.bbox().center().to_dtype(layout.dbu) for polygon in untapped.each())
    listed = " ".join(f"{point.x:.3f},{point.y:.3f}" for point in centres[:5])
    more = f" and {len(centres) - 5} more" if len(centres) > 5 else ""
    fail(f"{len(centres)} of {total} wells reach no tap: {listed} um{more}")


if __name__ == "__main__":
    main()
