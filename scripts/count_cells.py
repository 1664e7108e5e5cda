"""Cell counts, SLVT share and chain balance of the placed or final PE and strip (run with openroad -python)."""
import argparse
import os
import sys

import odb

ESTIMATE = {"pe": 24000, "strip": 15000}
SLVT_LIMIT_PCT = 28.0
CHAINS = {"pe": 8, "strip": 4}
CHAIN_SPREAD_PCT = 2.0
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_32x46.lef"]


def load(path, lefs):
    if not os.path.isfile(path):
        return None, f"no such file {path}"
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for name in KIT_LEFS:
            odb.read_lef(db, os.path.join(PLATFORM, name))
        for lef in lefs:
            if not os.path.isfile(lef):
                return None, f"no such LEF {lef}"
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        return None, f"{path} holds no design"
    return block, None


def cells(block):
    """Placed standard cells and their areas in um2, without macros, hardened blocks, taps, fillers and decaps."""
    counted = []
    micron = block.getDbUnitsPerMicron()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        if master.getName().startswith(PHYSICAL_ONLY):
            continue
        if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
            continue
        counted.append((master.getName(), master.getWidth() * master.getHeight() / micron / micron))
    return counted


def chain_lengths(path):
    """Chain lengths from a stitch's map (chain position instance inverted) or a list (chain N length L)."""
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit():
                lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
            elif len(fields) == 4 and fields[0] == "chain" and fields[2] == "length" and fields[3].isdigit():
                lengths[int(fields[1])] = int(fields[3])
            else:
                raise ValueError(f"{path}:{number}: unreadable line '{line.strip()}'")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Cell counts, SLVT share and chain balance")
    parser.add_argument("--pe", help="placed or final PE database (.odb) or DEF")
    parser.add_argument("--strip", help="placed or final strip database (.odb) or DEF")
    parser.add_argument("--pe-chains", help="PE chain map or chain lengths")
    parser.add_argument("--strip-chains", help="strip chain map or chain lengths")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF (the PE's, under the strip)")
    parser.add_argument("--final", action="store_true",
                        help="final databases: report the cell count against the estimate without judging it")
    args = parser.parse_args()
    if not args.pe and not args.strip:
        parser.error("give --pe, --strip or both")

    misses = 0
    for level, path, chains_path in (("pe", args.pe, args.pe_chains), ("strip", args.strip, args.strip_chains)):
        if not path:
            continue
        block, problem = load(path, args.lef)
        if problem:
            print(f"FAIL {level} cells: {problem}")
            misses += 1
            continue
        print(f"{level}: {path}")

        # Cells against the estimate
        # The estimate is tracked on the placed database. Hold and ECO buffers come later, so a final count is
        # only reported.
        masters = cells(block)
        count = len(masters)
        deviation = 100.0 * (count - ESTIMATE[level]) / ESTIMATE[level]
        if args.final:
            status = "PASS" if count else "FAIL"
            print(f"{status} {level} cells: {count} cells in the final database, estimate {ESTIMATE[level]}, "
                  f"{deviation:+.1f}% (judged on the placed database)")
        else:
            status = "PASS" if 0 < count <= ESTIMATE[level] else "FAIL"
            print(f"{status} {level} cells: {count} placed cells, estimate {ESTIMATE[level]}, {deviation:+.1f}%")
        misses += status == "FAIL"

        # SLVT share of the cells, and of their area for reference
        slvt = sum(name.endswith("_SL") for name, _ in masters)
        share = 100.0 * slvt / count if count else 100.0
        area = sum(size for _, size in masters)
        slvt_area = sum(size for name, size in masters if name.endswith("_SL"))
        area_share = 100.0 * slvt_area / area if area else 100.0
        status = "PASS" if count and share <= SLVT_LIMIT_PCT else "FAIL"
        misses += status == "FAIL"
        print(f"{status} {level} slvt: {slvt} of {count} cells, {share:.1f}% (at most {SLVT_LIMIT_PCT:.0f}%); "
              f"{slvt_area:.1f} of {area:.1f} um2 of cell area, {area_share:.1f}%")

        # Chain balance
        if not chains_path:
            print(f"FAIL {level} chains: no chain map or chain lengths given")
            misses += 1
            continue
        if not os.path.isfile(chains_path):
            print(f"FAIL {level} chains: no such file {chains_path}")
            misses += 1
            continue
        try:
            lengths = chain_lengths(chains_path)
        except ValueError as error:
            print(f"FAIL {level} chains: {error}")
            misses += 1
            continue
        wanted = CHAINS[level]
        if sorted(lengths) != list(range(wanted)) or min(lengths.values()) == 0:
            print(f"FAIL {level} chains: {chains_path} gives chains {lengths}, expected {wanted} with flops")
            misses += 1
            continue
        mean = sum(lengths.values()) / wanted
        spread = max(abs(length - mean) for length in lengths.values()) / mean * 100.0
        status = "PASS" if spread <= CHAIN_SPREAD_PCT else "FAIL"
        misses += status == "FAIL"
        print(f"{status} {level} chains: {', '.join(str(lengths[chain]) for chain in range(wanted))}, "
              f"mean {mean:.1f}, widest {spread:.2f}% from it (at most {CHAIN_SPREAD_PCT:.0f}%)")

    print(f"count_cells: {'FAIL ' + str(misses) + ' targets missed' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


main()
