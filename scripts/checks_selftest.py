#!/usr/bin/env python3
"""Each of the project's own checks on small good and bad inputs from tests/cases."""
import json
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
    ("no_status_words", "mbist_no_status_words.sed", "rtl/config_bridge.v"),
    ("no_lockup", "chain_map_strip_no_lockup.sed", "tests/cases/chain_map_strip_small.v"),
    ("lef_no_power", "handoff_lef_no_power.sed", "tests/cases/handoff_lef_small.lef"),
    ("lef_ground_low", "handoff_lef_ground_low.sed", "tests/cases/handoff_lef_small.lef"),
    ("view_missing_pin", "timing_view_missing_pin.sed", "tests/cases/timing_view.tsv"),
    ("view_unmeasured_check", "timing_view_unmeasured_check.sed", "tests/cases/timing_view.tsv"),
    ("view_path_delay_input", "timing_view_path_delay_input.sed", "tests/cases/timing_view.tsv"),
    ("view_no_arc", "timing_view_no_arc.sed", "tests/cases/timing_view.lib"),
]

SCAN = [sys.executable, "scripts/scan_shift_sim.py"]
SMALL_PE = ["--netlist", f"{CASES_DIR}/scan_shift_pe_small.v"]
SMALL_MAP = ["--chain-map", f"{CASES_DIR}/scan_shift_pe_small.map"]
COUNT = OPENROAD + ["scripts/count_cells.py"]
WELLS = [os.environ.get("PYTHON_EXE", sys.executable), "scripts/check_wells.py"]
EARLY_ARCS = [sys.executable, "scripts/liberty_early_arcs.py"]
VIEW = [f"{CASES_DIR}/timing_view.lib", f"{CASES_DIR}/timing_view.tsv"]
VIEW_OUT = str(BUILD / "timing_view.lib")
FLAT_SUMMARY = [sys.executable, "scripts/flat_summary.py"]
IR = [sys.executable, "scripts/ir_hierarchy.py", "--pe", f"{CASES_DIR}/ir_hierarchy_pe.json"]
CHAIN_MAP = [sys.executable, "scripts/chain_map.py"]
HOLD = OPENROAD + ["scripts/hold_buffers.py", "--out", str(BUILD / "hold_buffers")]
HOLD_BEFORE = f"{CASES_DIR}/hold_buffers_before.def"
HOLD_DANGLING = f"{CASES_DIR}/hold_buffers_dangling.def"
SMALL_STRIP = ["--pe-chains", f"{CASES_DIR}/scan_shift_pe_small.map", "--pe-netlist", f"{CASES_DIR}/scan_shift_pe_small.v",
               "--chains", f"{CASES_DIR}/chain_map_strip_small.chains"]
MARKERS = [sys.executable, "scripts/drc_markers_summary.py"]
PORT_SLACK = [sys.executable, "scripts/port_slack_table.py"]
HIERARCHY = [os.environ.get("PYTHON_EXE", sys.executable), "scripts/check_gds_hierarchy.py"]
HIERARCHY_REFERENCE = ["{hierarchy_pe}", "{hierarchy_def}"]
INLINE = [sys.executable, "flow/handoff/inline_sdc.py"]
INLINED = [str(BUILD / "handoff_inlined.sdc")]
SIGNOFF_ARRIVALS = ["--arrivals", f"{CASES_DIR}/handoff_sdc_signoff.arrivals", "--run", "selftest"]
LEF = [sys.executable, "flow/handoff/check_lef.py"]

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
    ("mbist, AHB status words answered by nothing",
     [sys.executable, "scripts/mbist_netlist_sim.py", "--rtl", "{no_status_words_folder}", "rtl", "--ahb-status"], 1,
     "FAIL AHB read of MBIST_STATUS at 0x1820 gets ERROR"),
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
    ("count cells, final PE", COUNT + ["--final", "--pe", f"{CASES_DIR}/count_cells_pe_small.def", "--pe-chains",
                                       f"{CASES_DIR}/scan_shift_pe_small.map"], 0,
     "PASS pe cells: 10 cells in the final database, estimate 24000"),
    ("flat timing, every mode and corner", FLAT_SUMMARY + ["{flat_good}"], 0,
     "flat_summary: PASS, 40 figures from 4 modes"),
    ("flat timing, mbist mode missing", FLAT_SUMMARY + ["{flat_missing}"], 1, "FAIL mbist FF: no hold all line"),
    ("flat timing, negative hold", FLAT_SUMMARY + ["{flat_negative}"], 1,
     "FAIL capture FF hold pe-boundary: -6.2 ps"),
    ("flat timing, unreadable line", FLAT_SUMMARY + ["{flat_unreadable}"], 1,
     "func_SS.rpt:7: unreadable line 'flat func SS between registers min -16.3 ps"),
    ("flat timing, macros not derated", FLAT_SUMMARY + ["{flat_underated}"], 1,
     "FAIL func FF: no library-cell derate line"),
    ("ir hierarchy, both levels", IR + ["--strip", f"{CASES_DIR}/ir_hierarchy_strip.json"], 0, "ir_hierarchy: PASS"),
    ("ir hierarchy, no ir check at the strip", IR + ["--strip", "{ir_no_ir}"], 1, "no ir check"),
    ("ir hierarchy, strip over its share", IR + ["--strip", "{ir_over}"], 1,
     "FAIL VDD drop of both levels at 1.25 times peak power is 3.150%"),
    ("chain map, PE", CHAIN_MAP + ["--level", "pe", "--chains", f"{CASES_DIR}/scan_shift_pe_small.map"] + SMALL_PE, 0,
     "chain_map: PASS pe 8 chains of 3, 3, 3, 3, 3, 3, 3, 3 flops, 0 lockup latches"),
    ("chain map, strip", CHAIN_MAP + ["--level", "strip", "--netlist", f"{CASES_DIR}/chain_map_strip_small.v"]
     + SMALL_STRIP, 0, "chain_map: PASS strip 1 chain of 10 flops, 5 lockup latches"),
    ("chain map, unknown instance", CHAIN_MAP + ["--level", "pe", "--chains", f"{CASES_DIR}/chain_map_pe_unknown.map"]
     + SMALL_PE, 1, "FAIL tests/cases/chain_map_pe_unknown.map:13: unknown instance u_chain3.flop[9]$_DFF_P_"),
    ("chain map, unreadable line", CHAIN_MAP + ["--level", "pe", "--chains", f"{CASES_DIR}/chain_map_pe_malformed.map"]
     + SMALL_PE, 1, "FAIL tests/cases/chain_map_pe_malformed.map:23: unreadable line"),
    ("chain map, wrong inversion", CHAIN_MAP + ["--level", "pe", "--chains",
                                               f"{CASES_DIR}/scan_shift_pe_wrong_parity.map"] + SMALL_PE, 1,
     "chain 2 position 1 is u_chain2.flop[1]$_DFF_P_ inverted 0, the netlist has u_chain2.flop[1]$_DFF_P_ inverted 1"),
    ("chain map, no lockup latch between clocks", CHAIN_MAP + ["--level", "strip", "--netlist", "{no_lockup}"]
     + SMALL_STRIP, 1, "FAIL chain 0: no lockup latch between u_west/a_q$_DFF_P_ (clk) and u_west/b_q$_DFF_P_ (hclk)"),
    ("wells, both tapped", WELLS + ["{wells_tapped}", "top"], 0,
     "check_wells: PASS 2 wells, all tapped"),
    ("wells, upper well untapped", WELLS + ["{wells_one_tap}", "top"], 1,
     "check_wells: FAIL 1 of 2 wells reach no tap: 1.000,1.150 um"),
    ("wells, no tap cell", WELLS + ["{wells_no_tap}", "top"], 1,
     "check_wells: FAIL no tap cell TAPCELL_ASAP7_75t_* under top"),
    ("wells, empty file", WELLS + ["{wells_empty}", "top"], 1,
     "check_wells: FAIL unreadable"),
    ("port slack, one port a group", PORT_SLACK + [f"{CASES_DIR}/port_slack_good"], 0,
     "port_slack_table: PASS"),
    ("port slack, slack not a number", PORT_SLACK + [f"{CASES_DIR}/port_slack_bad"], 1,
     "port_slack_table: FAIL tests/cases/port_slack_bad/func/FF/sta.tsv:31: unparsed slack 'n/a'"),
    ("port slack, no shift tables", PORT_SLACK + [f"{CASES_DIR}/port_slack_good", "--mode", "shift"], 1,
     "port_slack_table: FAIL unreadable tests/cases/port_slack_good/shift/SS/sta.tsv"),
    ("drc markers, three markers", MARKERS + [f"{CASES_DIR}/drc_markers_good.tsv"], 0,
     "      1  Corner Spacing on M2"),
    ("drc markers, box not a number", MARKERS + [f"{CASES_DIR}/drc_markers_bad.tsv"], 1,
     "drc_markers_summary: FAIL tests/cases/drc_markers_bad.tsv:2: unparsed box"),
    ("gds hierarchy, PE kept", HIERARCHY + ["{hierarchy_kept}"] + HIERARCHY_REFERENCE, 0,
     "check_gds_hierarchy: PASS pe is placed 2 times as an instance of its own GDS cell"),
    ("gds hierarchy, child cell renamed", HIERARCHY + ["{hierarchy_renamed}"] + HIERARCHY_REFERENCE, 1,
     "check_gds_hierarchy: mismatch 1 renamed cells: INVx1_ASAP7_75t_R$1"),
    ("gds hierarchy, child instance dropped", HIERARCHY + ["{hierarchy_dropped}"] + HIERARCHY_REFERENCE, 1,
     "check_gds_hierarchy: mismatch pe child instances: 1 missing and 0 extra"),
    ("gds hierarchy, child cell redrawn", HIERARCHY + ["{hierarchy_redrawn}"] + HIERARCHY_REFERENCE, 1,
     "check_gds_hierarchy: mismatch cell INVx1_ASAP7_75t_R has other shapes or instances than in"),
    ("gds hierarchy, child cell read twice", HIERARCHY + ["{hierarchy_doubled}"] + HIERARCHY_REFERENCE, 1,
     "check_gds_hierarchy: mismatch 1 of them hold some shapes more than once in"),
    ("gds hierarchy, PE flattened", HIERARCHY + ["{hierarchy_flattened}"] + HIERARCHY_REFERENCE, 1,
     "check_gds_hierarchy: FAIL no cell pe in"),
    ("gds hierarchy, PE moved", HIERARCHY + ["{hierarchy_moved}"] + HIERARCHY_REFERENCE, 1,
     "unmatched GDS: r0 1500,500, unmatched DEF: r0 1000,500"),
    ("hand-off SDC, mode file and two sourced files", INLINE + [f"{CASES_DIR}/handoff_sdc_mode.sdc"] + INLINED, 0,
     "inline_sdc: PASS"),
    ("hand-off SDC, source of a missing file", INLINE + [f"{CASES_DIR}/handoff_sdc_missing.sdc"] + INLINED, 1,
     "inline_sdc: FAIL tests/cases/handoff_sdc_missing.sdc:3: source of missing file tests/cases/handoff_sdc_none.sdc"),
    ("hand-off SDC, unresolved source path", INLINE + [f"{CASES_DIR}/handoff_sdc_unresolved.sdc"] + INLINED, 1,
     "inline_sdc: FAIL tests/cases/handoff_sdc_unresolved.sdc:3: unresolved path in 'source $constraint_dir/"),
    ("hand-off SDC, path under build/", INLINE + [f"{CASES_DIR}/handoff_sdc_build_path.sdc"] + INLINED, 1,
     "does not stand alone: line 15: a path under build/"),
    ("hand-off SDC, sign-off call replaced by its recorded value",
     INLINE + [f"{CASES_DIR}/handoff_sdc_signoff.sdc"] + INLINED + SIGNOFF_ARRIVALS, 0,
     "lines, 1 sign-off calls resolved"),
    ("hand-off SDC, sign-off source without a record", INLINE + [f"{CASES_DIR}/handoff_sdc_signoff.sdc"] + INLINED, 1,
     "handoff_sdc_signoff.sdc:6: source of the sign-off installation's /opt/signoff/sdc.tcl, and no record of its calls"),
    ("hand-off SDC, sign-off call missing from the record",
     INLINE + [f"{CASES_DIR}/handoff_sdc_signoff.sdc"] + INLINED + ["--arrivals", f"{CASES_DIR}/handoff_sdc_signoff_uncalled.arrivals"], 1,
     "handoff_sdc_signoff.sdc:7: '[at_mean_arrival clk]' was not called when the mode was read"),
    ("hand-off SDC, source left in a condition", INLINE + [f"{CASES_DIR}/handoff_sdc_source_left.sdc"] + INLINED, 1,
     "line 15: a source command that could not be inlined; line 15: the sign-off installation /opt/signoff"),
    ("hand-off SDC, sign-off installation named in a comment", INLINE + [f"{CASES_DIR}/handoff_sdc_signoff_named.sdc"] + INLINED, 1,
     "does not stand alone: line 15: the sign-off installation /opt/signoff"),
    ("hand-off LEF, supply pins on M9", LEF + [f"{CASES_DIR}/handoff_lef_small.lef", "strip", "M9"], 0,
     "check_lef: PASS strip: 1 signal pins, VDD 2 shapes, VSS 2 shapes on M9, obstructions on M1 M9"),
    ("hand-off LEF, no supply pins", LEF + ["{lef_no_power}", "strip", "M9"], 1, "no PIN VDD; no PIN VSS"),
    ("hand-off LEF, ground pin as a signal on M6", LEF + ["{lef_ground_low}", "strip", "M9"], 1,
     "PIN VSS has USE SIGNAL, not GROUND; PIN VSS has no shape on M9 (only M6)"),
    ("hold buffers, a buffer that drives nothing",
     HOLD + ["--stage", "cts", HOLD_BEFORE, HOLD_DANGLING, "--final", HOLD_DANGLING], 1,
     "hold_buffers: FAIL hold buffer u_gap0/hold1 drives nothing"),
    ("hold buffers, a buffer that no stage added",
     HOLD + ["--stage", "cts", HOLD_BEFORE, HOLD_BEFORE, "--final", HOLD_DANGLING], 1,
     "come from no stage: u_gap0/hold1"),
    ("early arcs, two arcs between the same pins in sta", ["sta", "-no_init", "-exit", f"{CASES_DIR}/parallel_arcs.tcl"], 0,
     "ok   clk to out, min: 60.00 ps, expected 60.00"),
    ("early arcs, good view", EARLY_ARCS + VIEW + [VIEW_OUT], 0,
     "liberty_early_arcs: PASS " + VIEW_OUT + ": 2 early arcs, 8 checks derated"),
    ("early arcs, measured pin missing", EARLY_ARCS + [VIEW[0], "{view_missing_pin}", VIEW_OUT], 1,
     "FAIL 2 problems in tests/cases/timing_view.lib: thru_out thru_in combinational rise: no measurement"),
    ("early arcs, setup check of an input not measured", EARLY_ARCS + [VIEW[0], "{view_unmeasured_check}", VIEW_OUT], 1,
     "FAIL 2 problems in tests/cases/timing_view.lib: data[0] clk setup_rising rise: no measurement"),
    ("early arcs, input under a path delay exception", EARLY_ARCS + [VIEW[0], "{view_path_delay_input}", VIEW_OUT], 0,
     "6 checks derated; widest"),
    ("early arcs, output without its timing group", EARLY_ARCS + ["{view_no_arc}", VIEW[1], VIEW_OUT], 1,
     "out clk rising_edge fall: measured, but the view has no such timing group or table"),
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


HIERARCHY_DEF = """VERSION 5.8 ;
DESIGN strip ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 4000 ) ;
COMPONENTS 3 ;
    - u_pe0 pe + FIXED ( 1000 500 ) N ;
    - u_pe1 pe
      + FIXED ( 4000 500 ) FN ;
    - u_edge INVx1_ASAP7_75t_R + PLACED ( 7000 500 ) N ;
END COMPONENTS
END DESIGN
"""


def make_hierarchy_layouts(folder):
    """A strip of two PEs as its DEF places them, with the PE's own GDS, and six faulty strips."""
    faults = ["kept", "renamed", "dropped", "redrawn", "doubled", "flattened", "moved"]
    names = ["hierarchy_pe"] + [f"hierarchy_{fault}" for fault in faults]
    values = {name: str(Path(folder) / f"{name}.gds") for name in names}
    values["hierarchy_def"] = str(Path(folder) / "hierarchy.def")
    Path(values["hierarchy_def"]).write_text(HIERARCHY_DEF)
    try:
        import klayout.db as db
    except ImportError:
        return values, "no klayout module in this Python"

    for fault in faults:
        layout = db.Layout()
        layout.dbu = 0.001
        inverter = layout.create_cell("INVx1_ASAP7_75t_R")
        inverter.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 300, 500))
        inverter.shapes(layout.layer(19, 0)).insert(db.Box(50, 100, 250, 150))
        via = layout.create_cell("VIA_VIA12")
        via.shapes(layout.layer(21, 0)).insert(db.Box(-10, -10, 10, 10))
        pe = layout.create_cell("pe")
        pe.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 2000, 3000))
        pe.shapes(layout.layer(20, 0)).insert(db.Box(100, 700, 1900, 720))
        pe.shapes(layout.layer(20, 2)).insert(db.Text("VDD", db.Trans(1000, 710)))
        pe.insert(db.CellInstArray(inverter.cell_index(), db.Trans(100, 100)))
        pe.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Trans.M90, db.Vector(900, 100))))
        pe.insert(db.CellInstArray(via.cell_index(), db.Trans(300, 710)))
        strip = layout.create_cell("strip")
        strip.insert(db.CellInstArray(pe.cell_index(), db.Trans(1000, 500)))
        # DEF FN at x = 4 um puts the mirrored outline's left edge there, so the origin lies 2 um east
        strip.insert(db.CellInstArray(pe.cell_index(), db.Trans(db.Trans.M90, db.Vector(6000, 500))))
        strip.insert(db.CellInstArray(inverter.cell_index(), db.Trans(7000, 500)))

        if fault == "kept":
            options = db.SaveLayoutOptions()
            options.select_cell(pe.cell_index())
            layout.write(values["hierarchy_pe"], options)
        elif fault == "renamed":
            layout.rename_cell(inverter.cell_index(), "INVx1_ASAP7_75t_R$1")
        elif fault == "dropped":
            next(iter(pe.each_inst())).delete()
        elif fault == "redrawn":
            inverter.shapes(layout.layer(19, 0)).insert(db.Box(50, 350, 250, 400))
        elif fault == "doubled":
            # the cell read twice, as from the kit's GDS and again from the PE's
            inverter.shapes(layout.layer(19, 0)).insert(db.Box(50, 100, 250, 150))
        elif fault == "flattened":
            for inst in [inst for inst in strip.each_inst() if inst.cell.name == "pe"]:
                inst.flatten(1)
            layout.delete_cell(pe.cell_index())
        elif fault == "moved":
            west = [inst for inst in strip.each_inst() if inst.trans == db.Trans(1000, 500)]
            west[0].trans = db.Trans(1500, 500)
        layout.write(values[f"hierarchy_{fault}"])
    return values, None


FLAT_PATH = "u_pe3/u_out2.entry0[61]$_DFF_P_/QN u_gap2/u_south_tx/data_q[61]$_DFF_P_/D"


def make_flat_reports(folder):
    """Summary lines of flat timing in every mode and corner, and five faulty sets."""
    values = {}
    for name in ("good", "missing", "negative", "unreadable", "underated"):
        target = Path(folder) / f"flat_{name}"
        target.mkdir()
        values[f"flat_{name}"] = str(target)
        for mode in ("func", "shift", "capture", "mbist"):
            if name == "missing" and mode == "mbist":
                continue
            for corner, checks in (("SS", ("setup", "hold")), ("FF", ("hold",))):
                lines = ["Startpoint: u_pe3/u_out2.entry0[61]$_DFF_P_", ""]
                if name != "underated" or (mode, corner) != ("func", "FF"):
                    lines[:0] = [f"derate {mode} {corner} {macro} early 0.9 late 1.1 instances 16"
                                 for macro in ("fakeram_256x64", "fakeram_32x46")]
                for check in checks:
                    scopes = ("all", "registers") if check == "setup" else ("all", "registers", "pe-internal",
                                                                            "pe-boundary")
                    for scope in scopes:
                        slack = 12.5
                        if name == "negative" and (mode, corner, scope) == ("capture", "FF", "pe-boundary"):
                            slack = -6.2
                        lines.append(f"flat {mode} {corner} {check} {scope} {slack:.1f} {FLAT_PATH}")
                if name == "unreadable" and (mode, corner) == ("func", "SS"):
                    lines.insert(6, "flat func SS between registers min -16.3 ps, u_pe3/a to u_gap2/b")
                (target / f"{mode}_{corner}.rpt").write_text("\n".join(lines) + "\n")
    return values


def make_ir_reports(folder):
    """The strip's sign-off report without its ir check, and with VDD over the strip's share."""
    report = json.loads((ROOT / CASES_DIR / "ir_hierarchy_strip.json").read_text())
    values = {"ir_no_ir": str(Path(folder) / "ir_no_ir.json"), "ir_over": str(Path(folder) / "ir_over.json")}
    no_ir = json.loads(json.dumps(report))
    del no_ir["checks"]["ir"]
    Path(values["ir_no_ir"]).write_text(json.dumps(no_ir))
    over = report["checks"]["ir"]["items"][0]
    over["text"] = over["text"].replace("1.4 % (at most 1.9), 9.8 mV", "2.1 % (at most 1.9), 14.7 mV")
    Path(values["ir_over"]).write_text(json.dumps(report))
    return values


def main():
    values, problems = make_edits()
    layouts = tempfile.TemporaryDirectory()
    layout_values, layout_problem = make_layouts(layouts.name)
    values.update(layout_values)
    hierarchy_values, hierarchy_problem = make_hierarchy_layouts(layouts.name)
    values.update(hierarchy_values)
    values.update(make_flat_reports(layouts.name))
    values.update(make_ir_reports(layouts.name))
    passed = 0
    failed = len(problems)
    for problem in problems:
        print(f"FAIL edit: {problem}")
    for problem in filter(None, (layout_problem, hierarchy_problem)):
        print(f"FAIL layouts: {problem}")
        failed += 1
    for index, (name, command, expected_status, expected_line) in enumerate(CASES):
        command = [part.format(**values) for part in command]
        if not {"scripts/count_cells.py", "scripts/check_wells.py", "scripts/liberty_early_arcs.py",
                f"{CASES_DIR}/parallel_arcs.tcl", "scripts/check_gds_hierarchy.py",
                "scripts/chain_map.py", "scripts/flat_summary.py", "scripts/ir_hierarchy.py",
                "flow/handoff/inline_sdc.py", "flow/handoff/check_lef.py", "scripts/drc_markers_summary.py",
                "scripts/port_slack_table.py", "scripts/hold_buffers.py"} & set(command):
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
