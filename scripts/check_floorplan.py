"""Floorplan and scan targets of the placed PE and strip (run with openroad -python)."""
import argparse
import os
import re
import sys

import odb

PE_UTILIZATION_PCT = 54.0
PE_UTILIZATION_TOLERANCE_PCT = 2.0
PE_CHAINS = 8
STRIP_CHAINS = 4
CHAIN_SPREAD_PCT = 2.0
PE_TOP_LAYER = "M6"
STRIP_TOP_LAYER = "M7"
STRIP_CHANNEL_UM = 12.0
STRIP_PES = 8
CLK_FROM_MIDDLE_UM = 5.0

# Scratchpad banks by instance name, and the orientation that faces their pins to the load/store unit
BANK_ORIENT = {"u_bank0": "MY", "u_bank1": "R0"}

# PE queue ports by edge, paired by lane across the PE (west name, east name)
LANES = {"A": ("in0", "out1"), "B": ("out0", "in1"), "C": ("in2", "out3"), "D": ("out2", "in3")}
PE_NORTH = ("cfg_", "mbist_", "scan_", "test_mode", "rst_n", "clk")

STRIP_WEST = ("tck", "tms", "tdi", "tdo", "trst_n", "scan_", "test_mode", "rst_n", "hclk", "hresetn")

CHECKS = ("utilization", "keepout", "orientation", "pins", "layers", "channels", "regions", "scan")

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_32x46.lef"]


class Result:
    def __init__(self, only):
        self.only = only
        self.misses = 0

    def wanted(self, check):
        return not self.only or check in self.only

    def ok(self, level, check, text):
        print(f"PASS {level} {check}: {text}")

    def miss(self, level, check, text):
        print(f"FAIL {level} {check}: {text}")
        self.misses += 1

    def note(self, level, check, text):
        print(f"     {level} {check}: {text}")


def load(path, extra_lefs):
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: no such file {path}")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for name in KIT_LEFS:
            odb.read_lef(db, os.path.join(PLATFORM, name))
        for lef in extra_lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise SystemExit(f"check_floorplan: {path} holds no design")
    return db, block


def settings(path):
    """Plain 'set name value' lines of a Tcl settings file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_gap(a, b):
    dx = max(a.xMin() - b.xMax(), b.xMin() - a.xMax(), 0)
    dy = max(a.yMin() - b.yMax(), b.yMin() - a.yMax(), 0)
    return dx, dy


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def edge_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if not bterm.getBPins():
        return None
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def layer_number(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def utilization(block):
    core = block.getCoreArea()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith("DECAP"):
            continue
        used += master.getWidth() * master.getHeight()
    return 100.0 * used / (core.dx() * core.dy())


def check_utilization(result, level, block):
    value = utilization(block)
    if level == "pe":
        low = PE_UTILIZATION_PCT - PE_UTILIZATION_TOLERANCE_PCT
        high = PE_UTILIZATION_PCT + PE_UTILIZATION_TOLERANCE_PCT
        text = f"{value:.1f}% of the core (target {PE_UTILIZATION_PCT:.0f} +- {PE_UTILIZATION_TOLERANCE_PCT:.0f})"
        (result.ok if low <= value <= high else result.miss)(level, "utilization", text)
    else:
        result.note(level, "utilization", f"{value:.1f}% of the core, PEs included")


def check_keepout(result, level, block, halo_um):
    if halo_um is None or halo_um <= 0:
        result.miss(level, "keepout", "no macro halo in the flow's settings")
        return
    halo = round(halo_um * block.getDbUnitsPerMicron())
    near = []
    blocks = macros(block)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in blocks:
            dx, dy = box_gap(box, macro.getBBox())
            if dx < halo and dy < halo:
                near.append(f"{inst.getName()} by {macro.getName()}")
    if near:
        result.miss(level, "keepout", f"{len(near)} cells inside the {halo_um} um halo, e.g. {near[0]}")
    else:
        result.ok(level, "keepout", f"no cell within {halo_um} um of {len(blocks)} macros")


def check_pe_orientation(result, block):
    found = {}
    for inst in macros(block):
        for bank, orient in BANK_ORIENT.items():
            if f"{bank}/" in inst.getName() or f"{bank}." in inst.getName():
                found[bank] = inst
                if inst.getOrient() == orient:
                    result.ok("pe", "orientation", f"{inst.getName()} is {orient}")
                else:
                    result.miss("pe", "orientation", f"{inst.getName()} is {inst.getOrient()}, expected {orient}")
    for bank in BANK_ORIENT:
        if bank not in found:
            result.miss("pe", "orientation", f"no scratchpad macro under {bank}")
    if len(found) == 2 and found["u_bank0"].getBBox().xMin() >= found["u_bank1"].getBBox().xMin():
        result.miss("pe", "orientation", "u_bank0 is not the west bank")


def check_strip_orientation(result, block, values):
    expected = values.get("strip_pe_orient", "R0")
    misses = []
    previous = None
    for index in range(STRIP_PES):
        inst = block.findInst(f"u_pe{index}")
        if inst is None:
            misses.append(f"no u_pe{index}")
            continue
        if inst.getOrient() != expected:
            misses.append(f"u_pe{index} is {inst.getOrient()}, expected {expected}")
        if previous is not None and inst.getBBox().xMin() <= previous.getBBox().xMax():
            misses.append(f"u_pe{index} is not east of u_pe{index - 1}")
        previous = inst
    if misses:
        result.miss("strip", "orientation", "; ".join(misses))
    else:
        result.ok("strip", "orientation", f"u_pe0 to u_pe7 west to east, all {expected}")


def check_pe_pins(result, block):
    misses = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = edge_of(block, bterm)
        queue = re.match(r"(in|out)(\d)_", name)
        if queue:
            west_queues = [pair[0] for pair in LANES.values()]
            expected = "west" if f"{queue.group(1)}{queue.group(2)}" in west_queues else "east"
        elif name.startswith(PE_NORTH):
            expected = "north"
        else:
            expected = "?"
        if edge != expected:
            misses.append(f"{name} on {edge}, expected {expected}")
    for lane, (west, east) in LANES.items():
        for suffix in ["valid"] + [f"data[{bit}]" for bit in range(66)] + ["credit", "up"]:
            a = block.findBTerm(f"{west}_{suffix}")
            b = block.findBTerm(f"{east}_{suffix}")
            if a is None or b is None:
                misses.append(f"lane {lane}: no {west}_{suffix} or {east}_{suffix}")
                continue
            if abs(a.getBBox().yCenter() - b.getBBox().yCenter()) > block.getDbUnitsPerMicron():
                misses.append(f"lane {lane}: {west}_{suffix} and {east}_{suffix} are not level")
    if misses:
        result.miss("pe", "pins", f"{len(misses)} pins off their side, e.g. {'; '.join(misses[:3])}")
    else:
        result.ok("pe", "pins", "queues west and east by lane, level across the PE; control on the north edge")


def gap_span(block, gap):
    west = block.findInst(f"u_pe{gap}").getBBox()
    east = block.findInst(f"u_pe{gap + 1}").getBBox()
    return west.xMax(), east.xMin()


def check_strip_pins(result, block):
    die = block.getDieArea()
    pe0 = block.findInst("u_pe0")
    if pe0 is None:
        result.miss("strip", "pins", "no u_pe0 to place the pins against")
        return
    misses = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edge = edge_of(block, bterm)
        x = bterm.getBBox().xCenter()
        south = re.match(r"south_(rx|tx)(\d)_", name)
        if name == "clk":
            middle = (die.xMin() + die.xMax()) / 2
            if edge != "north" or abs(x - middle) > CLK_FROM_MIDDLE_UM * block.getDbUnitsPerMicron():
                misses.append(f"clk on {edge} at x {um(block, x):.2f}, expected the middle of the north edge")
        elif name.startswith(("mem_", "ahb_")):
            if edge != "north" or x > pe0.getBBox().xMax():
                misses.append(f"{name} on {edge} at x {um(block, x):.2f}, expected the west end of the north edge")
        elif south:
            low, high = gap_span(block, 2 * int(south.group(2)))
            if edge != "south" or not low <= x <= high:
                misses.append(f"{name} on {edge} at x {um(block, x):.2f}, expected under gap {2 * int(south.group(2))}")
        elif name.startswith("east_"):
            if edge != "east":
                misses.append(f"{name} on {edge}, expected east")
        elif name.startswith(STRIP_WEST):
            if edge != "west":
                misses.append(f"{name} on {edge}, expected west")
        else:
            misses.append(f"{name} has no side in the lane map")
    if misses:
        result.miss("strip", "pins", f"{len(misses)} pins off their side, e.g. {'; '.join(misses[:3])}")
    else:
        result.ok("strip", "pins", "streams and AHB north-west, clk north middle, south links under gaps 0 2 4 6, "
                  "east links east, test and resets west")


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    code = decoder.next()
    while code != odb.dbWireDecoder.END_DECODE:
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer())
        elif code == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer())
        code = decoder.next()
    return layers


def check_layers(result, level, db, block, top_name):
    tech = db.getTech()
    top = layer_number(tech, top_name)
    setting = block.getMaxRoutingLayer()
    if setting <= 0:
        result.miss(level, "layers", "no routing layer limit in the database (set_routing_layers)")
    elif setting > top:
        result.miss(level, "layers", f"routing up to {tech.findRoutingLayer(setting).getName()}, limit {top_name}")
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top:
                    high.append(f"pin {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        layers = [layer for layer in wire_layers(net.getWire()) if layer.getRoutingLevel() > top]
        if layers:
            high.append(f"net {net.getName()} on {layers[0].getName()}")
    if level == "strip":
        pe_top = layer_number(tech, PE_TOP_LAYER)
        for master in {inst.getMaster().getName(): inst.getMaster() for inst in macros(block)}.values():
            shapes = [(f"pin {mterm.getName()}", box) for mterm in master.getMTerms()
                      if mterm.getSigType() not in ("POWER", "GROUND")
                      for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            shapes += [("obstruction", box) for box in master.getObstructions()]
            above = [f"{what} on {box.getTechLayer().getName()}" for what, box in shapes
                     if box.getTechLayer() is not None and box.getTechLayer().getRoutingLevel() > pe_top]
            if above:
                result.miss(level, "layers", f"{master.getName()} has {len(above)} shapes above {PE_TOP_LAYER}, "
                            f"e.g. {above[0]}")
    if high:
        result.miss(level, "layers", f"{len(high)} signal shapes above {top_name}, e.g. {high[0]}")
    elif setting > 0 and setting <= top:
        result.ok(level, "layers", f"signals on {tech.findRoutingLayer(block.getMinRoutingLayer()).getName()} "
                  f"to {tech.findRoutingLayer(setting).getName()}, limit {top_name}")


def check_channels(result, block):
    core = block.getCoreArea()
    pes = [block.findInst(f"u_pe{index}") for index in range(STRIP_PES)]
    if None in pes:
        result.miss("strip", "channels", "not every u_pe0..7 is in the design")
        return
    boxes = [inst.getBBox() for inst in pes]
    widths = [("west column", boxes[0].xMin() - core.xMin())]
    widths += [(f"gap {k}", boxes[k + 1].xMin() - boxes[k].xMax()) for k in range(STRIP_PES - 1)]
    widths += [("east column", core.xMax() - boxes[-1].xMax())]
    widths += [("north channel", core.yMax() - max(box.yMax() for box in boxes))]
    widths += [("south margin", min(box.yMin() for box in boxes) - core.yMin())]
    limit = STRIP_CHANNEL_UM * block.getDbUnitsPerMicron()
    wide = [f"{name} {um(block, width):.3f} um" for name, width in widths if width > limit or width < 0]
    summary = ", ".join(f"{name} {um(block, width):.3f}" for name, width in widths)
    if wide:
        result.miss("strip", "channels", f"over {STRIP_CHANNEL_UM} um or overlapping: {'; '.join(wide)}")
    else:
        result.ok("strip", "channels", f"all at most {STRIP_CHANNEL_UM} um ({summary})")
    result.note("strip", "channels", f"core {um(block, core.dx()):.3f} x {um(block, core.dy()):.3f} um")


def check_regions(result, block):
    """Each top module's flops lie in its own column, gap or stretch of the north channel. Repair
    buffers take the module name of their driver and may stand where the net goes, so they are
    counted but not held."""
    core = block.getCoreArea()
    pes = [block.findInst(f"u_pe{index}").getBBox() for index in range(STRIP_PES)]
    top = max(box.yMax() for box in pes)
    spans = {"u_west": (core.xMin(), pes[0].xMin(), core.yMin(), core.yMax()),
             "u_east": (pes[-1].xMax(), core.xMax(), core.yMin(), core.yMax())}
    for gap in range(STRIP_PES - 1):
        spans[f"u_gap{gap}"] = (pes[gap].xMax(), pes[gap + 1].xMin(), core.yMin(), top)
    for index in range(STRIP_PES):
        west = core.xMin() if index == 0 else pes[index - 1].xMax()
        east = core.xMax() if index == STRIP_PES - 1 else pes[index + 1].xMin()
        spans[f"u_north{index}"] = (west, east, top, core.yMax())
    counts = {prefix: 0 for prefix in spans}
    stray = []
    others = 0
    for inst in block.getInsts():
        prefix = inst.getName().split("/")[0]
        if prefix not in spans or not inst.isPlaced():
            continue
        x0, x1, y0, y1 = spans[prefix]
        box = inst.getBBox()
        outside = box.xMin() < x0 or box.xMax() > x1 or box.yMin() < y0 or box.yMax() > y1
        if not re.match(r"(SDF|DFF|DLL|DHL)", inst.getMaster().getName()):
            others += outside
            continue
        counts[prefix] += 1
        if outside:
            stray.append(f"{inst.getName()} at {um(block, box.xMin()):.2f} {um(block, box.yMin()):.2f}")
    empty = [prefix for prefix, count in counts.items() if count == 0]
    if stray or empty:
        text = f"{len(stray)} flops outside their region" + (f", e.g. {stray[0]}" if stray else "")
        result.miss("strip", "regions", text + (f"; no flops under {', '.join(empty)}" if empty else ""))
    else:
        result.ok("strip", "regions", f"{sum(counts.values())} flops of {len(spans)} top modules in their regions")
    result.note("strip", "regions", f"{others} other cells named after a module stand outside its region")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF") and inst.findITerm("SI") is not None


def next_links(net, depth=0):
    """Scan inputs, PE scan pins and ports reached from a net, through buffers, inverters and latches."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if inst.getMaster().isBlock():
            if pin.startswith("scan_in"):
                found.append(("pe", inst, pin))
        elif is_scan_flop(inst):
            if pin == "SI":
                found.append(("flop", inst, pin))
        elif pin == "A2" and "scan_mux" in inst.getName():
            # scan mux in front of an asynchronous-reset flop, which has no scan twin
            for sink in inst.findITerm("Y").getNet().getITerms():
                if sink.getMTerm().getName() == "D" and sink.getInst().getMaster().getName().startswith("DFFASR"):
                    found.append(("flop", sink.getInst(), "D"))
        elif depth < 8 and re.match(r"(BUF|INV|HB|DLL)", inst.getMaster().getName()):
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += next_links(output.getNet(), depth + 1)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm, bterm.getName()))
    return found


def trace_chain(block, start, pe_lengths):
    """Flops from a scan input port to its scan output port; a PE counts with its own chain's length."""
    bterm = block.findBTerm(start)
    if bterm is None or bterm.getNet() is None:
        return None, f"no net on {start}"
    net = bterm.getNet()
    count = 0
    seen = set()
    members = set()
    while True:
        links = [link for link in next_links(net) if link[0] != "port" or link[2].startswith("scan_out")]
        if not links:
            return None, f"{start} ends after {count} flops"
        if len(links) > 1:
            return None, f"{start} forks after {count} flops"
        kind, item, pin = links[0]
        if kind == "port":
            return (count, item.getName(), members), None
        key = (item.getName(), pin)
        if key in seen:
            return None, f"{start} loops after {count} flops"
        seen.add(key)
        if kind == "flop":
            count += 1
            members.add(item.getName())
            output = item.findITerm("QN") or item.findITerm("Q")
        else:
            index = re.search(r"\[(\d+)\]", pin).group(1)
            if pe_lengths is None:
                return None, f"{start} enters {item.getName()} and the PE's chains are not known (--pe)"
            count += pe_lengths.get(int(index), 0)
            output = item.findITerm(f"scan_out[{index}]")
        if output is None or output.getNet() is None:
            return None, f"{start} stops at {item.getName()} after {count} flops"
        net = output.getNet()


def chain_map(path):
    """Flops by chain in a stitch's map file (chain position instance inverted)."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                chain = int(line.split()[0])
                counts[chain] = counts.get(chain, 0) + 1
    return counts


def check_scan(result, level, block, chains, pe_lengths=None, map_path=None):
    if map_path and os.path.isfile(map_path):
        counts = chain_map(map_path)
        result.note(level, "scan", f"assignment in {map_path}: " +
                    ", ".join(f"chain {chain} {counts[chain]}" for chain in sorted(counts)))
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    plain = [inst for inst in block.getInsts() if re.match(r"DFF(H|L)", inst.getMaster().getName())]
    result.note(level, "scan", f"{len(flops)} scan flops, {len(stitched)} with SI connected, {len(plain)} plain flops")
    if plain:
        result.miss(level, "scan", f"{len(plain)} flops without a scan twin, e.g. {plain[0].getName()}")
    if flops and not stitched:
        result.miss(level, "scan", f"chains not stitched: none of {len(flops)} scan flops is on a chain")
        return {}
    lengths = {}
    problems = []
    on_chain = set()
    for chain in range(chains):
        found, problem = trace_chain(block, f"scan_in[{chain}]", pe_lengths)
        if problem:
            problems.append(problem)
            continue
        count, out, members = found
        if out != f"scan_out[{chain}]":
            problems.append(f"scan_in[{chain}] ends on {out}")
        lengths[chain] = count
        on_chain |= members
    if problems:
        result.miss(level, "scan", f"{len(problems)} of {chains} chains absent or broken, e.g. {problems[0]}")
        return lengths
    missing = [inst for inst in flops if inst.getName() not in on_chain]
    if missing:
        result.miss(level, "scan", f"{len(missing)} of {len(flops)} scan flops are on no chain, e.g. {missing[0].getName()}")
    mean = sum(lengths.values()) / chains
    spread = max(abs(length - mean) for length in lengths.values()) / mean * 100.0 if mean else 100.0
    text = f"{chains} chains of {', '.join(str(lengths[c]) for c in range(chains))} flops, " \
           f"{spread:.2f}% from the mean (limit {CHAIN_SPREAD_PCT})"
    (result.ok if spread <= CHAIN_SPREAD_PCT else result.miss)(level, "scan", text)
    return lengths


def pe_halo(path):
    with open(path) as handle:
        match = re.search(r"-halo_width_x\s+([\d.]+)", handle.read())
    return float(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed PE and strip")
    parser.add_argument("--pe", help="placed PE, .odb or .def")
    parser.add_argument("--strip", help="placed strip, .odb or .def")
    parser.add_argument("--pe-lef", default="build/pe/pe.lef", help="PE abstract, for a strip DEF")
    parser.add_argument("--pe-floorplan", default="flow/pe/floorplan.tcl", help="PE flow settings (halo)")
    parser.add_argument("--strip-settings", default="flow/strip/settings.tcl")
    parser.add_argument("--only", default="", help=f"comma list of {', '.join(CHECKS)}")
    args = parser.parse_args()
    only = [name for name in args.only.split(",") if name]
    unknown = [name for name in only if name not in CHECKS]
    if unknown or not (args.pe or args.strip):
        parser.error(f"unknown checks {unknown}" if unknown else "give --pe, --strip or both")
    result = Result(only)

    pe_lengths = None
    if args.pe:
        db, block = load(args.pe, [])
        print(f"pe: {args.pe}")
        if result.wanted("utilization"):
            check_utilization(result, "pe", block)
        if result.wanted("keepout"):
            check_keepout(result, "pe", block, pe_halo(args.pe_floorplan))
        if result.wanted("orientation"):
            check_pe_orientation(result, block)
        if result.wanted("pins"):
            check_pe_pins(result, block)
        if result.wanted("layers"):
            check_layers(result, "pe", db, block, PE_TOP_LAYER)
        if result.wanted("scan"):
            pe_lengths = check_scan(result, "pe", block, PE_CHAINS,
                                    map_path=os.path.join(os.path.dirname(args.pe), "scan_chains.txt"))

    if args.strip:
        db, block = load(args.strip, [args.pe_lef])
        values = settings(args.strip_settings)
        print(f"strip: {args.strip}")
        if result.wanted("utilization"):
            check_utilization(result, "strip", block)
        if result.wanted("keepout"):
            check_keepout(result, "strip", block, float(values.get("strip_pe_halo_um", 0)))
        if result.wanted("orientation"):
            check_strip_orientation(result, block, values)
        if result.wanted("pins"):
            check_strip_pins(result, block)
        if result.wanted("layers"):
            check_layers(result, "strip", db, block, STRIP_TOP_LAYER)
        if result.wanted("channels"):
            check_channels(result, block)
        if result.wanted("regions"):
            check_regions(result, block)
        if result.wanted("scan"):
            check_scan(result, "strip", block, STRIP_CHAINS, pe_lengths)

    if result.misses:
        print(f"check_floorplan: {result.misses} targets missed")
        sys.exit(1)
    print("check_floorplan: every target met")


main()
