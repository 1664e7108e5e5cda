#!/usr/bin/env python3
"""Each of the project's own checks on small good and bad inputs from tests/cases."""
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks" / "selftest"
OPENROAD = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "-python"]
CASES_DIR = "tests/cases"

# Bad inputs made by a sed edit of a project file: (case, sed script, file edited)
EDITS = [
    ("broken_chain", "scan_shift_pe_broken_chain.sed", "tests/cases/scan_shift_pe_small.v"),
    ("skipped_flop", "scan_shift_pe_skipped_flop.sed", "tests/cases/scan_shift_pe_small.v"),
    ("unreset_valid", "x_after_reset_unreset_valid.sed", "rtl/stream_tx_adapter.v"),
    ("stuck_bit", "mbist_stuck_bit.sed", "tb/models/fakeram_32x46.v"),
]

SCAN = [sys.executable, "scripts/scan_shift_sim.py"]
SMALL_PE = ["--netlist", f"{CASES_DIR}/scan_shift_pe_small.v"]
SMALL_MAP = ["--chain-map", f"{CASES_DIR}/scan_shift_pe_small.map"]
COUNT = OPENROAD + ["scripts/count_cells.py"]
WELLS = [os.environ.get("PYTHON_EXE", sys.executable), "scripts/check_wells.py"]

# (name, command, expected exit status, line that the output must contain)
CASES = [
    ("scan shift, good chains", SCAN + ["--level", "pe"] + SMALL_PE + SMALL_MAP, 0,
     "scan_shift_sim: PASS 8 chains, lengths 3, 3, 3, 3, 3, 3, 3, 3"),
    ("scan shift, chain 5 broken", SCAN + ["--level", "pe", "--netlist", "{broken_chain}"] + SMALL_MAP, 1,
     "FAIL chain 5: length -, the pattern does not come out"),
    ("scan shift, chain 3 skips a flop", SCAN + ["--level", "pe", "--netlist", "{skipped_flop}"] + SMALL_MAP, 1,
     "FAIL chain 3: length 2"),
    ("scan shift, wrong inversion in the map",
     SCAN + ["--level", "pe"] + SMALL_PE + ["--chain-map", f"{CASES_DIR}/scan_shift_pe_wrong_parity.map"], 1,
     "FAIL chain 2: length 3, 1 flops hold other than the map's bit and inversion"),
    ("scan shift, strip not stitched",
     SCAN + ["--level", "strip", "--netlist", f"{CASES_DIR}/scan_shift_strip_unstitched.v",
             "--pe-netlist", f"{CASES_DIR}/scan_shift_pe_small.v"], 1,
     "FAIL not stitched: scan_out[0] is tied by TIELOx1_ASAP7_75t_R"),
    ("scan shift, missing netlist", SCAN + ["--level", "pe", "--netlist", "build/checks/none.v"], 1,
     "scan_shift_sim: FAIL no netlist build/checks/none.v"),
    ("x after reset, RTL", [sys.executable, "scripts/x_after_reset.py"], 0,
     "x_after_reset: PASS"),
    ("x after reset, unreset valid",
     [sys.executable, "scripts/x_after_reset.py", "--rtl", "{unreset_valid_folder}", "rtl"], 1,
     "FAIL mem_tx0_valid at"),
    ("mbist, RTL", [sys.executable, "scripts/mbist_netlist_sim.py"], 0,
     "mbist_netlist_sim: PASS 32 macros in"),
    ("mbist, stuck bit in the 32x46 model",
     [sys.executable, "scripts/mbist_netlist_sim.py", "--models", "{stuck_bit_folder}"], 1,
     "FAIL 16 of 32 macros fail or read unknown: PE0 macro 2, PE0 macro 3"),
    ("mbist, time-out", [sys.executable, "scripts/mbist_netlist_sim.py", "--timeout", "2"], 1,
     "ran past 2 s"),
    ("count cells, good PE", COUNT + ["--pe", f"{CASES_DIR}/count_cells_pe_small.def", "--pe-chains",
                                      f"{CASES_DIR}/scan_shift_pe_small.map"], 0,
     "PASS pe slvt: 2 of 10 cells, 20.0%"),
    ("count cells, too many SLVT", COUNT + ["--pe", f"{CASES_DIR}/count_cells_pe_slvt.def", "--pe-chains",
                                            f"{CASES_DIR}/scan_shift_pe_small.map"], 1,
     "FAIL pe slvt: 4 of 10 cells, 40.0%"),
    ("count cells, unbalanced chains", COUNT + ["--pe", f"{CASES_DIR}/count_cells_pe_small.def", "--pe-chains",
                                                f"{CASES_DIR}/count_cells_pe_unbalanced.chains"], 1,
     "FAIL pe chains: 631, 631, 631, 630, 631, 631, 612, 630"),
    ("count cells, unreadable chain file", COUNT + ["--pe", f"{CASES_DIR}/count_cells_pe_small.def", "--pe-chains",
                                                    f"{CASES_DIR}/count_cells_pe_small.def"], 1,
     "FAIL pe chains: tests/cases/count_cells_pe_small.def:2: unreadable line"),
    ("count cells, missing database", COUNT + ["--strip", "build/checks/none.odb"], 1,
     "FAIL strip cells: no such file build/checks/none.odb"),
    ("wells, both tapped", WELLS + ["{wells_tapped}", "top"], 0,
     "check_wells: PASS 2 wells, all tapped"),
    ("wells, upper well untapped", WELLS + ["{wells_one_tap}", "top"], 1,
     "check_wells: FAIL 1 of 2 wells reach no tap: 1.000,1.150 um"),
    ("wells, no tap cell", WELLS + ["{wells_no_tap}", "top"], 1,
     "check_wells: FAIL no tap cell TAPCELL_ASAP7_75t_* under top"),
    ("wells, empty file", WELLS + ["{wells_empty}", "top"], 1,
     "check_wells: FAIL unreadable"),
]


def make_edits():
    """Edited copies of project files; an edit that no longer changes its file is a failure of its own."""
    values = {}
    problems = []
    for name, script, source in EDITS:
        folder = BUILD / name
        folder.mkdir(parents=True, exist_ok=True)
        target = folder / Path(source).name
        result = subprocess.run(["sed", "-f", str(ROOT / CASES_DIR / script), str(ROOT / source)],
                                capture_output=True, text=True)
        target.write_text(result.stdout)
        if result.returncode != 0 or result.stdout == (ROOT / source).read_text():
            problems.append(f"{script} no longer changes {source}")
        if name == "stuck_bit":
            for model in (ROOT / "tb" / "models").glob("*.v"):
                if model.name != target.name:
                    (folder / model.name).write_text(model.read_text())
        values[name] = str(target)
        values[f"{name}_folder"] = str(folder)
    return values, problems


def make_layouts(folder):
    """Two n-wells with a tap in each, in the lower one only, or in neither, and an empty file."""
    names = ["wells_tapped", "wells_one_tap", "wells_no_tap", "wells_empty"]
    try:
        import klayout.db as db
    except ImportError:
        return {name: str(Path(folder) / "none.gds") for name in names}, "no klayout module in this Python"
    values = {}
    for name, tap_rows in (("tapped", (0, 1000)), ("one_tap", (0,)), ("no_tap", ())):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("top")
        tap = layout.create_cell("TAPCELL_ASAP7_75t_R")
        tap.shapes(layout.layer(11, 0)).insert(db.Box(40, 100, 60, 200))
        nwell = top.shapes(layout.layer(1, 0))
        nwell.insert(db.Box(0, 0, 2000, 300))
        nwell.insert(db.Box(0, 1000, 2000, 1300))
        for row in tap_rows:
            top.insert(db.CellInstArray(tap.cell_index(), db.Trans(500, row)))
        path = Path(folder) / f"wells_{name}.gds"
        layout.write(str(path))
        values[f"wells_{name}"] = str(path)
    empty = Path(folder) / "wells_empty.gds"
    empty.write_bytes(b"")
    values["wells_empty"] = str(empty)
    return values, None


def main():
    values, problems = make_edits()
    layouts = tempfile.TemporaryDirectory()
    layout_values, layout_problem = make_layouts(layouts.name)
    values.update(layout_values)
    passed = 0
    failed = len(problems)
    for problem in problems:
        print(f"FAIL edit: {problem}")
    if layout_problem:
        print(f"FAIL layouts: {layout_problem}")
        failed += 1
    for index, (name, command, expected_status, expected_line) in enumerate(CASES):
        command = [part.format(**values) for part in command]
        if not {"scripts/count_cells.py", "scripts/check_wells.py"} & set(command):
            command += ["--build", str(BUILD / f"case{index}")]
        try:
            result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=600)
            output = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired:
            output, status = "time-out after 600 s", None
        if status == expected_status and expected_line in output:
            print(f"ok   {name}: exit {status}, {expected_line}")
            passed += 1
        else:
            print(f"FAIL {name}: exit {status}, expected exit {expected_status} and '{expected_line}'")
            print("".join(f"     {line}\n" for line in output.splitlines()[-12:]), end="")
            failed += 1
    layouts.cleanup()
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
