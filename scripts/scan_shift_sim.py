#!/usr/bin/env python3
"""Scan shift simulation through every chain of the PE or strip netlist."""
import argparse
import random
import re
import sys
from pathlib import Path

import netlist_sim

TOOL = "scan_shift_sim"
CHAINS = {"pe": 8, "strip": 4}
CLOCKS = ("clk", "hclk", "tck")
HELD_HIGH = ("rst_n", "hresetn", "trst_n", "scan_en", "test_mode")
WINDOW = 64
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7")


def read_map(path):
    """Chain map of the stitch: {chain: [(instance, inverted)]} in shift order."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in "01":
            netlist_sim.fail(TOOL, f"{path}:{number}: unreadable line '{line}'")
        chains.setdefault(int(fields[0]), []).append((fields[2].replace("\\", ""), int(fields[3])))
    return chains


def net_name(text):
    return text.strip().lstrip("\\").strip()


def instances(path):
    """Instances of a netlist as (master, name, {pin: connection})."""
    text = Path(path).read_text()
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.M | re.S):
        if master not in ("module", "input", "output", "wire", "assign"):
            yield master, name, dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))


def drivers(path, block_outputs):
    """Driving instance of every net bit: {net: (master, input nets)}. Outputs of a kit cell are known from
    its model, those of a hardened block from block_outputs ({master: {pin: width}})."""
    kit = {name: {port for port, is_output in ports if is_output} for name, ports in netlist_sim.kit_ports().items()}
    driven = {}
    for master, _, pins in instances(path):
        outputs = block_outputs.get(master) or {pin: 1 for pin in kit.get(netlist_sim.CELL_NAME.sub(
            lambda match: f"{match.group(1)}_ASAP7_75t_R", master), ())}
        inputs = [net_name(net) for pin, net in pins.items() if pin not in outputs]
        for pin, width in outputs.items():
            connection = pins.get(pin, "").strip()
            if connection.startswith("{"):
                bits = [net_name(net) for net in connection.strip("{}").split(",")][::-1]
            elif width > 1:
                bits = [f"{net_name(connection)}[{index}]" for index in range(width)]
            else:
                bits = [net_name(connection)]
            for bit in bits:
                driven[bit] = (master, inputs)
    text = Path(path).read_text()
    for net, value in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, flags=re.M):
        driven[net_name(net)] = ("assign", [net_name(value)])
    return driven


def stitch_problem(driven, chain):
    """Why scan_out[chain] cannot carry a chain, or None: a constant or no driver behind its buffers."""
    net = f"scan_out[{chain}]"
    for _ in range(16):
        if re.fullmatch(r"\d*'[bh][01]", net):
            return f"scan_out[{chain}] is the constant {net}"
        if net not in driven:
            return f"scan_out[{chain}] has no driver ({net})"
        master, inputs = driven[net]
        if master.startswith(("TIELO", "TIEHI")):
            return f"scan_out[{chain}] is tied by {master}"
        if master != "assign" and not BUFFERS.match(master):
            return None
        net = inputs[0] if inputs else ""
    return None


def open_scan_inputs(path):
    """Scan flops whose scan input is open or a constant."""
    return [name for master, name, pins in instances(path) if master.startswith("SDF")
            and (not pins.get("SI", "").strip() or re.fullmatch(r"\d*'[bh][01]", pins["SI"].strip()))]


def count_scan_cells(path):
    return len(re.findall(r"^\s*SDF\w+\s", Path(path).read_text(), flags=re.M))


def testbench(ports, top, chains, cycles, snapshot, chain_map, folder):
    clocks = [name for _, _, name in ports if name in CLOCKS]
    inputs = [(size, name) for direction, size, name in ports if direction == "input" and name not in clocks]
    setup = [f"        {name} = {size}'d{(1 << size) - 1 if name in HELD_HIGH else 0};" for size, name in inputs]
    tick = " ".join(f"{name} = ~{name};" for name in clocks)
    probes = []
    for chain in range(chains):
        members = chain_map.get(chain, [])
        if members:
            bits = ", ".join(f"dut.\\{name} .QN" for name, _ in members)
            probes.append(f"            $fdisplay(snapshot_file, \"%b\", {{{bits}}});")
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
{netlist_sim.harness(ports, top)}
    reg [{chains - 1}:0] pattern [0:{cycles - 1}];
    integer cycle;
    integer out_file;
    integer snapshot_file;

    initial begin
        $readmemb("pattern.txt", pattern);
        out_file = $fopen("scan_out.txt");
        snapshot_file = $fopen("snapshot.txt");
        {" ".join(f"{name} = 1'b0;" for name in clocks)}
{chr(10).join(setup)}
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            scan_in = pattern[cycle];
            #2.5 {tick}
            #5 {tick}
            #2.5 $fdisplay(out_file, "%b", scan_out);
            if (cycle == {snapshot}) begin
{chr(10).join(probes)}
            end
        end
        $fclose(out_file);
        $fclose(snapshot_file);
        $finish;
    end
endmodule
"""
    path = Path(folder) / "scan_shift_tb.v"
    path.write_text(text)
    return path


def find_length(bits_in, bits_out, polarity):
    """Smallest length with every output from then on equal to the input shifted by it, inverted by polarity."""
    text_in = "".join(bits_in)
    flipped = text_in.translate(str.maketrans("01", "10"))
    expected = flipped if polarity else text_in
    for length in range(1, len(bits_out) - WINDOW + 2):
        if "".join(bits_out[length - 1:]) == expected[:len(bits_out) - length + 1]:
            return length
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--level", choices=CHAINS, required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level (the strip's or the PE's)")
    parser.add_argument("--pe-netlist", help="PE netlist below a strip netlist")
    parser.add_argument("--chain-map", help="chain map of the stitch (chain position instance inverted)")
    parser.add_argument("--max-length", type=int, help="longest chain looked for (default from the netlist)")
    parser.add_argument("--build", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    folder = Path(args.build)
    folder.mkdir(parents=True, exist_ok=True)
    chains = CHAINS[args.level]

    # Lengths for count_cells, written only when every chain passes
    lengths_file = folder / "lengths.txt"
    lengths_file.unlink(missing_ok=True)

    for path in (args.netlist, args.pe_netlist, args.chain_map):
        if path and not Path(path).is_file():
            netlist_sim.fail(TOOL, f"no {'chain map' if path == args.chain_map else 'netlist'} {path}")

    # Stitch present at every scan output, and at every scan flop
    blocks = {}
    if args.level == "strip":
        if not args.pe_netlist:
            netlist_sim.fail(TOOL, "a strip netlist needs the PE netlist below it (--pe-netlist)")
        blocks["pe"] = {name: size for direction, size, name in netlist_sim.module_ports(TOOL, args.pe_netlist, "pe")
                        if direction == "output"}
    driven = drivers(args.netlist, blocks)
    problems = [problem for chain in range(chains) if (problem := stitch_problem(driven, chain))]
    for problem in problems:
        print(f"FAIL not stitched: {problem}")
    if problems:
        netlist_sim.fail(TOOL, f"{len(problems)} of {chains} chains not stitched in {args.netlist}")
    unstitched = open_scan_inputs(args.netlist)
    if unstitched:
        print(f"FAIL not stitched: {len(unstitched)} scan flops of {args.netlist} have an open scan input, "
              f"e.g. {unstitched[0]}")

    chain_map = read_map(args.chain_map) if args.chain_map else {}
    if chain_map and sorted(chain_map) != list(range(chains)):
        netlist_sim.fail(TOOL, f"{args.chain_map} gives chains {sorted(chain_map)}, expected 0 to {chains - 1}")
    if args.level == "strip":
        sources = netlist_sim.design_sources(TOOL, folder, strip_netlist=args.netlist, pe_netlist=args.pe_netlist)
    else:
        sources = netlist_sim.design_sources(TOOL, folder, pe_netlist=args.netlist, with_strip=False)

    # Random load as long as the longest mapped chain, then a constant that keeps the toggling low
    scan_cells = count_scan_cells(args.netlist)
    if args.level == "strip":
        pes = len(re.findall(r"^\s*pe\s", Path(args.netlist).read_text(), flags=re.M))
        scan_cells += pes * count_scan_cells(args.pe_netlist)
    longest = max((len(members) for members in chain_map.values()), default=0)
    max_length = args.max_length or (longest + WINDOW if chain_map else int(1.1 * scan_cells / chains) + WINDOW)
    load = max(longest, WINDOW)
    cycles = max_length + load
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) if cycle < load else 0 for _ in range(chains)] for cycle in range(cycles)]
    (folder / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

    top = "pe" if args.level == "pe" else "strip"
    ports = netlist_sim.module_ports(TOOL, args.netlist, top)
    bench = testbench(ports, top, chains, cycles, load - 1, chain_map, folder)
    print(f"{args.level}: {args.netlist}, {chains} chains, {scan_cells} scan flops, {cycles} shift cycles")
    netlist_sim.run(TOOL, sources, bench, "scan_shift_tb", folder, args.timeout)

    # Lengths and the pattern at each scan output
    rows = (folder / "scan_out.txt").read_text().split()
    if len(rows) != cycles:
        netlist_sim.fail(TOOL, f"{len(rows)} of {cycles} shift cycles recorded")
    snapshots = (folder / "snapshot.txt").read_text().split()
    failures = 0
    lengths = {}
    for chain in range(chains):
        bits_in = [str(row[chain]) for row in pattern]
        bits_out = [row[chains - 1 - chain] for row in rows]
        members = chain_map.get(chain, [])
        found = {polarity: find_length(bits_in, bits_out, polarity) for polarity in (0, 1)}
        length = min((value for value in found.values() if value), default=None)
        problems = []
        if length is None:
            problems.append(f"the pattern does not come out within {max_length} cycles "
                            f"({sum(bit not in '01' for bit in bits_out)} unknown bits at scan_out)")
        else:
            polarity = 1 - members[-1][1] if members else length % 2
            if found[polarity] != length:
                problems.append(f"the pattern comes out {'intact' if polarity else 'inverted'}, "
                                f"expected {'inverted' if polarity else 'intact'}")
            if members and length != len(members):
                problems.append(f"the chain map gives {len(members)} flops")
        if members:
            seen = snapshots.pop(0) if snapshots else ""
            expected = "".join(str(1 - (pattern[load - 1 - position][chain] ^ inverted))
                               for position, (_, inverted) in enumerate(members))
            wrong = [position for position in range(len(members))
                     if position >= len(seen) or seen[position] != expected[position]]
            if wrong:
                problems.append(f"{len(wrong)} flops hold other than the map's bit and inversion after the load, "
                                f"first at position {wrong[0]} ({members[wrong[0]][0]})")
        lengths[chain] = length
        status = "FAIL" if problems else "PASS"
        failures += bool(problems)
        print(f"{status} chain {chain}: length {length if length else '-'}" + "".join(f", {text}" for text in problems))

    if failures or unstitched:
        netlist_sim.fail(TOOL, f"{failures} of {chains} chains fail, {len(unstitched)} scan flops are on no chain")
    lengths_file.write_text("".join(f"chain {chain} length {lengths[chain]}\n" for chain in range(chains)))
    print(f"{TOOL}: PASS {chains} chains, lengths {', '.join(str(lengths[chain]) for chain in range(chains))}")


if __name__ == "__main__":
    main()
