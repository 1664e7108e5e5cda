"""Hold buffers of the strip's top by the stage that added them and the path that they mend (run with openroad -python)."""
import argparse
import collections
import os
import re
import statistics
import sys

import odb
from openroad import Design, Tech

# repair_timing -hold names its buffers holdN, and ECO 1 its own eco1_holdN
HOLD_NAME = re.compile(r"(^|/)(eco\d+_)?hold\d+$")
BUFFER = re.compile(r"^BUF")
INVERTER = re.compile(r"^INV")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG)")
LATCH = re.compile(r"^(DLL|DHL)")
RESIZER_LOG = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
ECO_LOG = re.compile(r"^eco\d+: (\d+) hold buffers at ")
TRACE_LIMIT = 50000

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_32x46.lef"]

CLASSES = ["PE output into a top register", "top register into a PE input", "strip input into a top register",
           "strip input into a PE input", "scan SI or lockup latch", "other"]


class Unclassified(Exception):
    pass


def load(path, lefs):
    if not os.path.isfile(path):
        raise Unclassified(f"no such database {path}")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for name in KIT_LEFS:
            odb.read_lef(db, os.path.join(PLATFORM, name))
        for lef in lefs:
            if not os.path.isfile(lef):
                raise Unclassified(f"no such LEF {lef}")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Unclassified(f"{path} holds no design")
    return db, chip.getBlock()


def is_hold_buffer(inst):
    return bool(HOLD_NAME.search(inst.getName())) and bool(BUFFER.match(inst.getMaster().getName()))


def signal_iterms(inst, output):
    return [iterm for iterm in inst.getITerms()
            if (iterm.isOutputSignal() if output else iterm.isInputSignal())]


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def drivers(net):
    found = [pin_name(iterm) for iterm in net.getITerms() if iterm.isOutputSignal()]
    found += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() in ("INPUT", "INOUT")]
    return found


def loads(net):
    found = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() in ("OUTPUT", "INOUT")]
    return found, ports


def chains(block, hold):
    """Series of hold buffers, each from the first one behind a driver to the pins beyond the last ones."""
    found = []
    for name in sorted(hold):
        inst = block.findInst(name)
        inputs = signal_iterms(inst, False)
        if len(inputs) != 1 or inputs[0].getNet() is None:
            raise Unclassified(f"hold buffer {name} has no driven input")
        net = inputs[0].getNet()
        sources = drivers(net)
        if len(sources) != 1:
            raise Unclassified(f"hold buffer {name}: its input net {net.getName()} has {len(sources)} drivers")
        if sources[0].rsplit("/", 1)[0] in hold:
            continue
        members, ends, waiting = [], [], [inst]
        while waiting:
            member = waiting.pop()
            members.append(member.getName())
            outputs = signal_iterms(member, True)
            if len(outputs) != 1 or outputs[0].getNet() is None:
                raise Unclassified(f"hold buffer {member.getName()} drives no net")
            sinks, ports = loads(outputs[0].getNet())
            if not sinks and not ports:
                raise Unclassified(f"hold buffer {member.getName()} drives nothing")
            for iterm in sinks:
                if iterm.getInst().getName() in hold:
                    waiting.append(iterm.getInst())
                else:
                    ends.append(pin_name(iterm))
            ends += ports
        found.append({"head": name, "driver": sources[0], "members": members, "ends": ends})
    return found


def net_of(block, pin):
    """The net of an instance pin or port by name in another database, or None."""
    if "/" in pin:
        inst_name, mterm = pin.rsplit("/", 1)
        inst = block.findInst(inst_name)
        iterm = inst.findITerm(mterm) if inst else None
        return iterm.getNet() if iterm else None
    bterm = block.findBTerm(pin)
    return bterm.getNet() if bterm else None


def stage_hold_buffers(label, before_path, after_path, lefs):
    """Hold buffers that a stage added, the other cells it added or removed by name pattern, and its chains
    checked as pure insertions: without them the driver met the same loads in the stage's input."""
    db_before, before = load(before_path, lefs)
    db_after, after = load(after_path, lefs)
    names_before = {inst.getName() for inst in before.getInsts()}
    added = [inst for inst in after.getInsts() if inst.getName() not in names_before]
    names_after = {inst.getName() for inst in after.getInsts()}
    removed = [name for name in names_before if name not in names_after]
    hold = {inst.getName() for inst in added if is_hold_buffer(inst)}
    pattern = collections.Counter(re.sub(r"\d+", "N", inst.getName().rsplit("/", 1)[-1]) for inst in added)
    removed_pattern = collections.Counter(re.sub(r"\d+", "N", name.rsplit("/", 1)[-1]) for name in removed)
    removed_hold = sorted(name for name in removed if HOLD_NAME.search(name))
    inserted, not_inserted = 0, []
    for chain in chains(after, hold):
        # Repair buffers of the same stage may stand between the old driver, the chain and its loads.
        driver = chain["driver"]
        while "/" in driver and owner(driver) not in names_before and pin_kind(after, driver) == "buffer":
            inputs = signal_iterms(after.findInst(owner(driver)), False)
            sources = drivers(inputs[0].getNet()) if len(inputs) == 1 and inputs[0].getNet() else []
            if len(sources) != 1:
                break
            driver = sources[0]
        ends, waiting = [], list(chain["ends"])
        while waiting:
            end = waiting.pop()
            if "/" in end and owner(end) not in names_before and pin_kind(after, end) == "buffer":
                for output in signal_iterms(after.findInst(owner(end)), True):
                    if output.getNet() is not None:
                        sinks, ports = loads(output.getNet())
                        waiting += [pin_name(iterm) for iterm in sinks] + ports
            else:
                ends.append(end)
        net = net_of(before, driver)
        if net is not None and all(net_of(before, end) is not None and net_of(before, end).getName() == net.getName()
                                   for end in ends):
            inserted += 1
        else:
            not_inserted.append(chain["head"])
    odb.dbDatabase.destroy(db_before)
    odb.dbDatabase.destroy(db_after)
    return {"label": label, "hold": hold, "added": pattern, "removed": removed_pattern, "removed_hold": removed_hold,
            "inserted": inserted, "not_inserted": not_inserted, "before": before_path, "after": after_path}


def log_count(path):
    if not os.path.isfile(path):
        raise Unclassified(f"no such log {path}")
    total, lines = 0, 0
    with open(path) as handle:
        for line in handle:
            match = RESIZER_LOG.search(line) or ECO_LOG.search(line)
            if match:
                total += int(match.group(1))
                lines += 1
    if lines == 0:
        raise Unclassified(f"{path} holds no hold buffer count")
    return total


def master_of(block, pin):
    inst = block.findInst(pin.rsplit("/", 1)[0]) if "/" in pin else None
    return inst.getMaster() if inst else None


def pin_kind(block, pin):
    """port, pe, register, latch, buffer or logic, for an instance pin or port name."""
    if "/" not in pin:
        return "port"
    master = master_of(block, pin)
    if master is None:
        raise Unclassified(f"no instance for pin {pin}")
    if master.isBlock():
        return "pe"
    name = master.getName()
    if LATCH.match(name):
        return "latch"
    if SEQUENTIAL.match(name):
        return "register"
    if BUFFER.match(name) or INVERTER.match(name):
        return "buffer"
    return "logic"


def trace_forward(block, pins, target=None):
    """Endpoint pins reached from the given load pins through buffers and logic, up to TRACE_LIMIT pins, or
    until the target pin is reached; and whether the search went through."""
    ends, seen, waiting = set(), set(), list(pins)
    while waiting:
        pin = waiting.pop(0)
        if pin in seen:
            continue
        seen.add(pin)
        if len(seen) > TRACE_LIMIT:
            return ends, False
        kind = pin_kind(block, pin)
        if kind in ("port", "pe", "register", "latch"):
            ends.add(pin)
            if pin == target:
                return ends, True
            continue
        inst = block.findInst(pin.rsplit("/", 1)[0])
        for output in signal_iterms(inst, True):
            if output.getNet() is None:
                continue
            sinks, ports = loads(output.getNet())
            waiting += [pin_name(iterm) for iterm in sinks] + ports
    return ends, target is None


def trace_back(block, pin):
    """The startpoint behind a driver pin through buffers and inverters, or the logic gate where it stops."""
    for _ in range(TRACE_LIMIT):
        kind = pin_kind(block, pin)
        if kind != "buffer":
            return pin
        inst = block.findInst(pin.rsplit("/", 1)[0])
        inputs = signal_iterms(inst, False)
        if len(inputs) != 1 or inputs[0].getNet() is None:
            return pin
        sources = drivers(inputs[0].getNet())
        if len(sources) != 1:
            raise Unclassified(f"net {inputs[0].getNet().getName()} has {len(sources)} drivers")
        pin = sources[0]
    raise Unclassified(f"backward trace from {pin} passes {TRACE_LIMIT} buffers")


# STA session: one corner, the final parasitics and one mode of the constraints
TCL = r"""
# Database name of a pin, whose bus bits the timer shows unescaped
proc hb_name {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  set iterm [sta::sta_to_db_pin $pin]
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst hold path through a pin: start, end and slack, then each pin along it with its arrival, a line each
proc hb_worst {through} {
  set worst ""
  foreach end [find_timing_paths -path_delay min -through [get_pins $through] -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return ""
  }
  set ::hb_path($through) [list [get_property $worst startpoint] [get_property $worst endpoint] \
    [expr {[$worst end_transition] eq "^" ? "rise" : "fall"}]]
  set lines [list [join [list [hb_name [get_property $worst startpoint]] [hb_name [get_property $worst endpoint]] \
    [get_property $worst slack]] \t]]
  foreach point [get_property $worst points] {
    lappend lines [join [list [hb_name [get_property $point pin]] [get_property $point arrival]] \t]
  }
  join $lines \n
}

# The kept worst path through a pin in full, with the clock paths expanded
proc hb_report {through} {
  lassign $::hb_path($through) start end edge
  sta::redirect_string_begin
  report_checks -path_delay min -from $start -through [get_pins $through] -${edge}_to $end \
    -format full_clock_expanded -fields {input_pins} -digits 3
  sta::redirect_string_end
}

proc hb_derate {early late} {
  set_timing_derate -early $early -cell_delay
  set_timing_derate -late $late -cell_delay
  set_timing_derate -early $early -net_delay
  set_timing_derate -late $late -net_delay
}
"""


def tcl(design, command):
    """Result of a Tcl command, or Unclassified on its error, which evalTclString alone returns as a result."""
    status = design.evalTclString(f"catch {{{command}}} ::hb_result")
    result = design.evalTclString("set ::hb_result")
    if status != "0":
        raise Unclassified(f"'{command[:80]}' failed: {result}")
    return result


def start_session(args):
    # The Tech object must outlive the session.
    tech = Tech()
    design = Design(tech)
    design.tech = tech
    for path in args.liberty:
        if not os.path.isfile(path):
            raise Unclassified(f"no such Liberty file {path}")
        tcl(design, f"read_liberty {{{path}}}")
    tcl(design, f"read_db {{{args.final}}}")
    for path in (args.spef, args.sdc):
        if not os.path.isfile(path):
            raise Unclassified(f"no such file {path}")
    tcl(design, f"read_spef {{{args.spef}}}")
    tcl(design, "set ::clock_tree_built 1")
    if args.sdc_mode:
        tcl(design, f"set sdc_mode {args.sdc_mode}")
    tcl(design, f"source {{{args.sdc}}}")
    tcl(design, "set_propagated_clock [all_clocks]; sta::set_analysis_type_cmd on_chip_variation")
    # The constraints measure the clock's mean arrival, after which the parasitics are read again, as sign-off does.
    tcl(design, f"read_spef {{{args.spef}}}")
    tcl(design, TCL)
    return design


def hold_delay(arrivals, hold):
    """Delay of the hold buffers along a path, with the wires between two of them."""
    total = 0.0
    for (pin, time), (previous, before) in zip(arrivals[1:], arrivals[:-1]):
        if owner(pin) in hold and (pin.endswith("/Y") or owner(previous) in hold and previous.endswith("/Y")):
            total += time - before
    return total


def worst_path(design, block, through, hold):
    result = tcl(design, f"hb_worst {{{through}}}")
    if not result.strip():
        return None
    lines = [line.split("\t") for line in result.splitlines()]
    if len(lines[0]) != 3 or any(len(line) != 2 for line in lines[1:]):
        raise Unclassified(f"unreadable path through {through}: {lines[0]}")
    start, end, slack = lines[0]
    arrivals = [(pin, float(time)) for pin, time in lines[1:]]
    chain_delay = hold_delay(arrivals, hold)
    pe_output = None
    for pin, _ in arrivals:
        if "/" in pin and pin_kind(block, pin) == "pe":
            inst_name, mterm = pin.rsplit("/", 1)
            iterm = block.findInst(inst_name).findITerm(mterm)
            if iterm is not None and iterm.isOutputSignal():
                pe_output = pin
                break
    return {"start": start, "end": end, "slack": float(slack), "chain_delay": chain_delay, "pe_output": pe_output,
            "points": arrivals}


REPORT_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(\S.*?)\s*$")


def parse_report(text):
    """The launch and capture sections of a full_clock_expanded hold report: (pin or label, time) in order, and
    the uncertainty, pessimism credit, hold time and slack."""
    launch, capture, extra, section = [], [], {}, "launch"
    for line in text.splitlines():
        if "data arrival time" in line and section == "launch":
            section = "capture"
            continue
        if "data required time" in line:
            section = "done"
        if "slack (" in line:
            extra["slack"] = float(line.split()[0])
        match = REPORT_LINE.match(line)
        if not match or section == "done":
            continue
        delay, time, what = float(match.group(1)), float(match.group(2)), match.group(3)
        label = what.split(" (")[0] if "(" in what and not what.startswith("clock ") else what
        if label in ("clock uncertainty", "clock reconvergence pessimism", "library hold time"):
            extra[label] = delay
            continue
        (launch if section == "launch" else capture).append((label, time))
    for key in ("clock uncertainty", "clock reconvergence pessimism", "library hold time", "slack"):
        if key not in extra:
            raise Unclassified(f"no {key} in the path report")
    return launch, capture, extra


def is_clock_pin(label):
    return "/" in label and label.rsplit("/", 1)[1] in ("CLK", "clk")


def split_clock(section):
    """The clock path up to the launching or capturing clock pin, and the rest."""
    for index, (label, _) in enumerate(section):
        if is_clock_pin(label):
            return section[:index + 1], section[index + 1:]
    raise Unclassified(f"no clock pin in the path from {section[0][0]}")


def budget(derated, nominal, hold):
    """Hold slack without the hold buffers as a sum of nominal times, derate and pessimism credit, in ps."""
    figures = {}
    for name, text in (("derated", derated), ("nominal", nominal)):
        launch, capture, extra = parse_report(text)
        launch_clock, data = split_clock(launch)
        capture_clock, _ = split_clock(capture)
        common = 0
        for (one, _), (other, _) in zip(launch_clock, capture_clock):
            if one != other:
                break
            common += 1
        buffers = hold_delay([(label, time) for label, time in data], hold)
        # Clock-to-output of the launching register or PE, or the input delay of a port
        pe_arc = data[0][1] - launch_clock[-1][1]
        figures[name] = {
            "launch": launch_clock[-1][1], "capture": capture_clock[-1][1], "arrival": data[-1][1],
            "shared_launch": launch_clock[common - 1][1], "shared_capture": capture_clock[common - 1][1],
            "divergence": launch_clock[common - 1][0], "launch_pin": launch_clock[-1][0],
            "capture_pin": capture_clock[-1][0], "buffers": buffers, "pe_arc": pe_arc, **extra}
    d, n = figures["derated"], figures["nominal"]
    data_d = d["arrival"] - d["launch"] - d["buffers"]
    data_n = n["arrival"] - n["launch"] - n["buffers"]
    start = "PE clock-to-output arc" if d["launch_pin"].startswith("u_pe") else "clock-to-output or input delay"
    rows = [
        ("launch clock to " + d["launch_pin"] + ", nominal", n["launch"]),
        ("capture clock to " + d["capture_pin"] + ", nominal", -n["capture"]),
        (start + ", nominal", n["pe_arc"]),
        ("wires and logic without the hold buffers, nominal", data_n - n["pe_arc"]),
        ("library hold time", -d["library hold time"]),
        ("uncertainty", -d["clock uncertainty"]),
        ("derate on the shared clock to " + d["divergence"], (d["shared_launch"] - n["shared_launch"])
         - (d["shared_capture"] - n["shared_capture"])),
        ("pessimism credit (CRPR)", -d["clock reconvergence pessimism"]),
        ("derate on the unshared launch clock", (d["launch"] - d["shared_launch"]) - (n["launch"] - n["shared_launch"])),
        ("derate on the unshared capture clock",
         -((d["capture"] - d["shared_capture"]) - (n["capture"] - n["shared_capture"]))),
        ("derate on the " + start, d["pe_arc"] - n["pe_arc"]),
        ("derate on wires and logic", (data_d - d["pe_arc"]) - (data_n - n["pe_arc"])),
    ]
    without = sum(value for _, value in rows)
    facts = {"slack": d["slack"], "buffers": d["buffers"], "without": without,
             "unshared_launch": n["launch"] - n["shared_launch"], "unshared_capture": n["capture"] - n["shared_capture"],
             "divergence": d["divergence"], "arc": n["pe_arc"]}
    if abs(without + d["buffers"] - d["slack"]) > 0.05:
        raise Unclassified(f"budget adds up to {without + d['buffers']:.3f} ps, the report gives {d['slack']:.3f}")
    return rows, facts


def classify(block, start_pin, end_pin):
    start = pin_kind(block, start_pin)
    end = pin_kind(block, end_pin)
    leaf = end_pin.rsplit("/", 1)[-1]
    if (end == "register" and leaf == "SI") or end == "latch":
        return "scan SI or lockup latch"
    if start == "pe" and end == "register":
        return "PE output into a top register"
    if start == "register" and end == "pe":
        return "top register into a PE input"
    if start == "port" and end == "register":
        return "strip input into a top register"
    if start == "port" and end == "pe":
        return "strip input into a PE input"
    return "other"


def owner(pin):
    """The instance of a pin, or the port."""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def region(pin):
    name = pin.split("/", 1)[0]
    return re.sub(r"\d+$", "", name) if "/" in pin else "port"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of the strip's top by stage and by path class")
    parser.add_argument("--stage", nargs=3, action="append", default=[], metavar=("LABEL", "INPUT", "OUTPUT"),
                        help="a stage's input and output database; a label may repeat for a stage of several steps")
    parser.add_argument("--log", nargs=2, action="append", default=[], metavar=("LABEL", "LOG"),
                        help="a stage's log, whose hold buffer counts the stage's databases must match")
    parser.add_argument("--final", required=True, help="database in which the buffers are classified")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF for a DEF (the PE's)")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty files of one corner")
    parser.add_argument("--spef", help="parasitics of the final database")
    parser.add_argument("--sdc", help="constraints")
    parser.add_argument("--sdc-mode", default="", help="sdc_mode set ahead of the constraints")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--worked", action="store_true",
                        help="budget of one typical path of each class, with and without the derates")
    parser.add_argument("--derate", nargs=2, type=float, default=[0.95, 1.05], metavar=("EARLY", "LATE"),
                        help="the constraints' derates, restored after the budget's nominal reports")
    args = parser.parse_args()
    try:
        misses = run(args)
    except Unclassified as problem:
        print(f"hold_buffers: FAIL {problem}")
        sys.exit(1)
    print(f"hold_buffers: {'FAIL ' + str(misses) + ' problems' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


def run(args):
    misses = 0
    os.makedirs(args.out, exist_ok=True)
    if not args.stage:
        raise Unclassified("no --stage given")

    # Buffers added by each stage, against its log
    stage_of, order = {}, []
    counts = collections.Counter()
    for label, before, after in args.stage:
        found = stage_hold_buffers(label, before, after, args.lef)
        if label not in order:
            order.append(label)
        counts[label] += len(found["hold"])
        added = ", ".join(f"{name} {count}" for name, count in found["added"].most_common(6)) or "none"
        removed = ", ".join(f"{name} {count}" for name, count in found["removed"].most_common(4)) or "none"
        print(f"stage {label}: {os.path.basename(before)} to {os.path.basename(after)}: {len(found['hold'])} hold buffers "
              f"in {found['inserted'] + len(found['not_inserted'])} chains; cells added {added}; removed {removed}")
        if found["not_inserted"]:
            print(f"FAIL stage {label}: {len(found['not_inserted'])} chains whose driver did not meet the same loads "
                  f"before the stage: {' '.join(found['not_inserted'][:10])}")
            misses += 1
        if found["removed_hold"]:
            print(f"  hold buffers removed: {len(found['removed_hold'])}: {' '.join(found['removed_hold'][:10])}")
        for name in found["hold"]:
            if name in stage_of:
                raise Unclassified(f"hold buffer {name} added by both {stage_of[name]} and {label}")
            stage_of[name] = label
    for label, path in args.log:
        logged = log_count(path)
        status = "PASS" if logged == counts[label] else "FAIL"
        misses += status == "FAIL"
        print(f"{status} stage {label}: {counts[label]} hold buffers in the databases, {logged} in {path}")

    # Every hold buffer of the final database comes from a stage
    db, block = load(args.final, args.lef)
    present = {inst.getName() for inst in block.getInsts() if is_hold_buffer(inst)}
    unknown = sorted(present - set(stage_of))
    if unknown:
        raise Unclassified(f"{len(unknown)} hold buffers of {args.final} come from no stage: {' '.join(unknown[:10])}")
    gone = sorted(set(stage_of) - present)
    print(f"final: {len(present)} hold buffers, {len(gone)} of those added are gone: {' '.join(gone[:10])}")

    # Chains, traced back by structure through buffers
    found = chains(block, present)
    for chain in found:
        chain["start_trace"] = trace_back(block, chain["driver"])

    # The path that each chain mends: the worst hold path through its first buffer
    if not (args.liberty and args.spef and args.sdc):
        raise Unclassified("the path classes need --liberty, --spef and --sdc")
    design = start_session(args)
    for chain in found:
        head_output = pin_name(signal_iterms(block.findInst(chain["head"]), True)[0])
        path = worst_path(design, block, head_output, present)
        chain["path"] = path
        if path is None:
            ends, complete = trace_forward(block, chain["ends"])
            listed = " ".join(sorted(ends)[:4]) + ("" if complete and len(ends) <= 4 else " and more")
            chain["class"] = "other"
            chain["note"] = f"no timed hold path, {chain['start_trace']} to {listed}"
            continue

        # The path must be the chain's own: from the pin that the trace back reached, where that is a
        # startpoint, and on to its end by structure
        _, reached = trace_forward(block, chain["ends"], path["end"])
        if not reached:
            raise Unclassified(f"the worst path through {head_output} ends at {path['end']}, "
                               f"which the trace forward from {chain['head']} does not reach")
        traced = chain["start_trace"]
        if pin_kind(block, traced) in ("port", "pe", "register") and owner(traced) != owner(path["start"]):
            print(f"FAIL chain {chain['head']}: traced back to {traced}, the worst path starts at {path['start']}")
            misses += 1
        chain["class"] = classify(block, path["start"], path["end"])
        chain["note"] = f"{pin_kind(block, path['start'])} to {pin_kind(block, path['end'])}"

    # Tables
    with open(os.path.join(args.out, "hold_chains.tsv"), "w") as handle:
        handle.write("# scripts/hold_buffers.py: one hold buffer chain a line, the worst hold path through it, in ps\n")
        handle.write("head\tbuffers\tstages\tclass\tstart\tend\tslack\thold_delay\tslack_without\tnote\n")
        for chain in found:
            path = chain["path"]
            stages = ",".join(sorted({stage_of[name] for name in chain["members"]}, key=order.index))
            figures = [f"{path['slack']:.1f}", f"{path['chain_delay']:.1f}",
                       f"{path['slack'] - path['chain_delay']:.1f}"] if path else ["-", "-", "-"]
            handle.write("\t".join([chain["head"], str(len(chain["members"])), stages, chain["class"],
                                    (path["pe_output"] or path["start"]) if path else chain["start_trace"],
                                    path["end"] if path else "-"] + figures
                                   + [chain["note"]]) + "\n")
    with open(os.path.join(args.out, "hold_buffers.tsv"), "w") as handle:
        handle.write("# scripts/hold_buffers.py: one hold buffer a line\n")
        handle.write("buffer\tstage\tchain\tclass\n")
        for chain in found:
            for name in chain["members"]:
                handle.write(f"{name}\t{stage_of[name]}\t{chain['head']}\t{chain['class']}\n")

    table = collections.Counter()
    for chain in found:
        for name in chain["members"]:
            table[chain["class"], stage_of[name]] += 1
    width = max(len(name) for name in CLASSES)
    print()
    print(f"{'class':<{width}} " + " ".join(f"{label:>7}" for label in order) + f" {'all':>7} {'chains':>7} "
          f"{'slack':>7} {'without':>8}")
    for name in CLASSES:
        members = [chain for chain in found if chain["class"] == name]
        row = [table[name, label] for label in order]
        timed = [chain["path"] for chain in members if chain["path"]]
        slack = f"{statistics.median(p['slack'] for p in timed):7.1f}" if timed else f"{'-':>7}"
        without = f"{statistics.median(p['slack'] - p['chain_delay'] for p in timed):8.1f}" if timed else f"{'-':>8}"
        print(f"{name:<{width}} " + " ".join(f"{count:7d}" for count in row) + f" {sum(row):7d} {len(members):7d} "
              f"{slack} {without}")
    total = [sum(table[name, label] for name in CLASSES) for label in order]
    print(f"{'all':<{width}} " + " ".join(f"{count:7d}" for count in total) + f" {sum(total):7d} {len(found):7d}")
    print("(slack and without: median worst hold slack in ps through each chain, with the chain and without its delay)")

    # Regions of the large classes, and every other chain by name
    print()
    for name in CLASSES[:-1]:
        members = [chain for chain in found if chain["class"] == name and chain["path"]]
        places = collections.Counter((region(chain["path"]["start"]), region(chain["path"]["end"])) for chain in members)
        if places:
            print(f"{name}: " + ", ".join(f"{start} to {end} {count}" for (start, end), count in places.most_common()))
    for chain in found:
        if chain["class"] == "other":
            path = chain["path"]
            where = f"{path['start']} to {path['end']}" if path else ""
            print(f"other: {chain['head']} ({len(chain['members'])} buffers): {chain['note']} {where}")

    # Worked paths: the chain of median slack without its buffers in each class but other, and in each pair of
    # PE and top block for the PE outputs
    if args.worked:
        def median_chain(members):
            members = sorted(members, key=lambda chain: chain["path"]["slack"] - chain["path"]["chain_delay"])
            return members[len(members) // 2]

        picks = []
        for name in CLASSES[:-1]:
            members = [chain for chain in found if chain["class"] == name and chain["path"]]
            if members:
                picks.append((name, median_chain(members), True))
        pairs = collections.defaultdict(list)
        for chain in found:
            if chain["class"] == CLASSES[0] and chain["path"]:
                pairs[owner(chain["path"]["start"]), chain["path"]["end"].split("/")[0]].append(chain)
        for pair in sorted(pairs):
            picks.append((" to ".join(pair), median_chain(pairs[pair]), False))
        through = {id(chain): pin_name(signal_iterms(block.findInst(chain["head"]), True)[0]) for _, chain, _ in picks}
        derated = {key: tcl(design, f"hb_report {{{pin}}}") for key, pin in through.items()}
        tcl(design, "hb_derate 1.0 1.0")
        nominal = {key: tcl(design, f"hb_report {{{pin}}}") for key, pin in through.items()}
        tcl(design, f"hb_derate {args.derate[0]} {args.derate[1]}")
        print()
        print(f"{'PE outputs by pair':<24} {'chains':>6} {'without':>8} {'derate':>7} {'launch':>7} {'capture':>8} "
              f"{'PE arc':>7}  divergence")
        for name, chain, full in picks:
            key = id(chain)
            rows, facts = budget(derated[key], nominal[key], present)
            slug = re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")
            with open(os.path.join(args.out, f"worked_{slug}.txt"), "w") as handle:
                handle.write(f"# scripts/hold_buffers.py: worked hold path, {name}, through {through[key]}\n")
                handle.write(derated[key])
                handle.write("\n# the same path without derates\n")
                handle.write(nominal[key])
                for label, value in rows:
                    handle.write(f"# {label:<64} {value:+8.1f}\n")
            if not full:
                derate = sum(value for label, value in rows if label.startswith("derate on the unshared")
                             or label.startswith("derate on the PE"))
                print(f"{name:<24} {len(pairs[tuple(name.split(' to '))]):6d} {facts['without']:+8.1f} {derate:+7.1f} "
                      f"{facts['unshared_launch']:7.1f} {facts['unshared_capture']:8.1f} {facts['arc']:7.1f}  "
                      f"{facts['divergence']}")
                continue
            print(f"worked path, {name}: {chain['path']['pe_output'] or chain['path']['start']} to "
                  f"{chain['path']['end']} through {through[key]}")
            for label, value in rows:
                print(f"  {label:<64} {value:+8.1f}")
            print(f"  {'slack without the hold buffers':<64} {facts['without']:+8.1f}")
            print(f"  {'hold buffers, derated':<64} {facts['buffers']:+8.1f}")
            print(f"  {'slack':<64} {facts['slack']:+8.1f}")
            print(f"  unshared clock, nominal: launch {facts['unshared_launch']:.1f} ps, capture "
                  f"{facts['unshared_capture']:.1f} ps below {facts['divergence']}")
        print("(pairs: slack without the buffers, derate on the unshared clocks and the PE arc, unshared clock "
              "and PE arc nominal, in ps)")
    odb.dbDatabase.destroy(db)
    return misses


main()
