#!/usr/bin/env python3
"""Scan chain map of the PE or strip: every flop and lockup latch of each chain, with its clock domain."""
import argparse
import re
import sys
from collections import deque, namedtuple
from pathlib import Path

import netlist_sim

TOOL = "chain_map"
ROOT = Path(__file__).resolve().parent.parent
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
CLOCKS = ("clk", "hclk", "tck")
Row = namedtuple("Row", "element instance cell domain inverted partition pass_number")


def fail(text):
    print(f"{TOOL}: FAIL {text}")
    sys.exit(1)


def read_chains(path):
    """Chain file of the stitch: {chain: [(instance, inverted, line number)]} in shift order."""
    if not Path(path).is_file():
        fail(f"no chain file {path}")
    chains = {}
    seen = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
            fail(f"{path}:{number}: unreadable line '{line}'")
        chain, position, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        members = chains.setdefault(chain, [])
        if position != len(members):
            fail(f"{path}:{number}: chain {chain} position {position}, expected {len(members)}")
        if name in seen:
            fail(f"{path}:{number}: {name} is already on the chain map at line {seen[name]}")
        seen[name] = number
        members.append((name, int(fields[3]), number))
    if not chains:
        fail(f"{path} holds no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path} gives chains {sorted(chains)}, expected 0 to {len(chains) - 1}")
    return chains


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxzXZ_]+|\d+", text):
        return None
    return text.lstrip("\\").strip()


class Netlist:
    """One flat module: instances, the driver and loads of every net bit, and the ports."""

    def __init__(self, path, module, cells):
        if not Path(path).is_file():
            fail(f"no netlist {path}")
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        match = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", text, flags=re.M | re.S)
        if not match:
            fail(f"no module {module} in {path}")
        body = match.group(1)
        self.path = path
        self.ports = {}
        for direction, high, low, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                                      body, flags=re.M):
            for name in names.replace(",", " ").split():
                bits = [name] if high == "" else [f"{name}[{index}]" for index in
                                                  range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                for bit in bits:
                    self.ports[bit] = direction
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body,
                                                    flags=re.M | re.S):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                pins.update(self.expand(pin, connection, cells, master, name))
            if not pins:
                continue
            if self.base(master) not in cells:
                fail(f"{path}: no port directions for cell {master} ({name})")
            directions = cells[self.base(master)]["directions"]
            self.cells[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if net is None:
                    continue
                if directions.get(pin.split("[")[0]) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, flags=re.M):
            name = f"assign {net_name(target)}"
            self.cells[name] = "assign"
            self.pins[name] = {"A": net_name(source), "Y": net_name(target)}
            self.driver[net_name(target)] = (name, "Y")
            self.loads.setdefault(net_name(source), []).append((name, "A"))

    @staticmethod
    def base(master):
        return netlist_sim.CELL_NAME.sub(lambda match: f"{match.group(1)}_ASAP7_75t_R", master)

    def expand(self, pin, connection, cells, master, name):
        """Pin bits of one connection, bit 0 first, for a bus pin of a hardened block."""
        width = cells.get(self.base(master), {}).get("widths", {}).get(pin, 1)
        connection = connection.strip()
        if connection.startswith("{"):
            nets = [net_name(part) for part in connection.strip("{}").split(",")][::-1]
        elif width > 1 and not connection.endswith("]"):
            nets = [f"{net_name(connection)}[{index}]" for index in range(width)]
        else:
            nets = [net_name(connection) if connection else None]
        if width > 1 or len(nets) > 1:
            if len(nets) != width:
                fail(f"{self.path}: pin {pin} of {name} ({master}) has {len(nets)} bits, expected {width}")
            return {f"{pin}[{index}]": net for index, net in enumerate(nets)}
        return {pin: nets[0]}

    def kind(self, name):
        return re.sub(r"_ASAP7_75t_\w+$", "", self.cells[name])


def cell_directions(pe_netlist=None):
    """Pin directions of the kit cells, the macros and, under the strip, the PE."""
    cells = {}
    for name, ports in netlist_sim.kit_ports().items():
        cells[name] = {"directions": {port: "output" if is_output else "input" for port, is_output in ports}}
    modules = [(model, re.search(r"^\s*module\s+(\w+)", model.read_text(), flags=re.M).group(1))
               for model in sorted((ROOT / "tb" / "models").glob("*.v"))]
    if pe_netlist:
        modules.append((pe_netlist, "pe"))
    for path, module in modules:
        ports = netlist_sim.module_ports(TOOL, path, module)
        cells[module] = {"directions": {port: direction for direction, _, port in ports},
                         "widths": {port: size for _, size, port in ports}}
    return cells


def next_element(netlist, net, parity, blocks):
    """The one scan element that a net feeds through buffers, inverters, assigns and scan muxes, as
    (kind, instance, pin, parity at that pin); kind is flop, lockup, block or port."""
    found = []
    queue = deque([(net, parity)])
    visited = {net}
    while queue:
        current, current_parity = queue.popleft()
        if netlist.ports.get(current) == "output" and current.startswith("scan_out["):
            found.append(("port", current, None, current_parity))
        for name, pin in netlist.loads.get(current, []):
            kind = netlist.kind(name)
            forward = None
            if kind == "assign" or (PASS_THROUGH.match(kind) and pin == "A"):
                forward = (netlist.pins[name].get("Y"), current_parity ^ kind.startswith("INV"))
            elif kind.startswith("AO22") and name.startswith("scan_mux") and pin == "A2":
                forward = (netlist.pins[name].get("Y"), current_parity)
            elif kind.startswith("SDF") and pin == "SI" or kind.startswith("DFFASR") and pin == "D":
                found.append(("flop", name, pin, current_parity))
            elif kind.startswith("DLL") and pin == "D":
                found.append(("lockup", name, pin, current_parity))
            elif netlist.cells[name] in blocks and pin.startswith("scan_in["):
                found.append(("block", name, pin, current_parity))
            if forward and forward[0] and forward[0] not in visited:
                visited.add(forward[0])
                queue.append(forward)
    return found


def walk(netlist, chain, blocks, block_exit=None):
    """Elements of one chain from scan_in[chain] to scan_out[chain] as the netlist connects them, and the
    inversion at scan_out. A flop is (flop, instance, inverted), a latch (lockup, instance), a pass
    through a block (block, instance, block chain, inversion at its scan input)."""
    net = f"scan_in[{chain}]"
    parity = 0
    elements = []
    for _ in range(len(netlist.cells) + 1):
        found = next_element(netlist, net, parity, blocks)
        if len(found) != 1:
            what = ", ".join(f"{kind} {name}" for kind, name, _, _ in found[:4]) or "nothing"
            place = elements[-1][1] if elements else f"scan_in[{chain}]"
            fail(f"{netlist.path}: chain {chain} after {place} reaches {what}, expected one scan element")
        kind, name, pin, parity = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"{netlist.path}: chain {chain} ends at {name}, expected scan_out[{chain}]")
            return elements, parity
        if kind == "flop":
            elements.append(("flop", name, parity))
            net = netlist.pins[name].get("QN")
            parity ^= 1
        elif kind == "lockup":
            elements.append(("lockup", name))
            net = netlist.pins[name].get("Q")
        else:
            index = int(pin[len("scan_in["):-1])
            elements.append(("block", name, index, parity))
            net = netlist.pins[name].get(f"scan_out[{index}]")
            parity ^= block_exit[index]
        if net is None:
            fail(f"{netlist.path}: chain {chain} stops at {name}, whose scan output drives nothing")
    fail(f"{netlist.path}: chain {chain} does not reach scan_out[{chain}]")


def clock_port(netlist, net, cache, start):
    """Port behind a clock pin, through buffers, inverters and clock gates."""
    path = []
    for _ in range(256):
        if net in cache:
            break
        path.append(net)
        if netlist.ports.get(net) == "input":
            cache[net] = net
            break
        if net not in netlist.driver:
            fail(f"{netlist.path}: the clock of {start} reaches {net}, which nothing drives")
        name, _ = netlist.driver[net]
        kind = netlist.kind(name)
        if kind == "assign" or PASS_THROUGH.match(kind):
            net = netlist.pins[name].get("A")
        elif kind.startswith("ICG"):
            net = netlist.pins[name].get("CLK")
        else:
            fail(f"{netlist.path}: the clock of {start} reaches {name} ({netlist.cells[name]})")
    else:
        fail(f"{netlist.path}: the clock of {start} is not traced to a port")
    port = cache.get(net)
    for step in path:
        cache[step] = port
    return port


def domain_of(netlist, name, cache):
    net = netlist.pins[name].get("CLK")
    if net is None:
        fail(f"{netlist.path}: {name} has an open clock pin")
    port = clock_port(netlist, net, cache, name)
    if port not in CLOCKS:
        fail(f"{netlist.path}: {name} is clocked from the port {port}, which is no clock")
    return port


def compare(chain, walked, listed, path):
    """The chain file's flops against the netlist's, in order and inversion."""
    for position, ((name, inverted), (listed_name, listed_inverted, number)) in enumerate(zip(walked, listed)):
        if name != listed_name or inverted != listed_inverted:
            fail(f"{path}:{number}: chain {chain} position {position} is {listed_name} inverted {listed_inverted}, "
                 f"the netlist has {name} inverted {inverted}")
    if len(walked) != len(listed):
        fail(f"{path}: chain {chain} lists {len(listed)} flops, the netlist has {len(walked)}")


def check_known(chains, path, netlist, blocks, block_netlist):
    """Every instance of the chain file is a scan flop of the netlist, or of a block below it."""
    for members in chains.values():
        for name, _, number in members:
            owner, _, inner = name.partition("/")
            if name in netlist.cells:
                target, cell = netlist, name
            elif inner and netlist.cells.get(owner) in blocks:
                target, cell = block_netlist, inner
            else:
                fail(f"{path}:{number}: unknown instance {name}")
            if cell not in target.cells:
                fail(f"{path}:{number}: unknown instance {name}")
            if not re.match(r"(SDF|DFFASR)", target.kind(cell)):
                fail(f"{path}:{number}: {name} is no scan flop of {target.path}")


def pe_level(chains_path, netlist_path):
    """Rows of every PE chain, and the inversion at each chain's scan_out."""
    netlist = Netlist(netlist_path, "pe", cell_directions())
    chains = read_chains(chains_path)
    check_known(chains, chains_path, netlist, set(), None)
    count = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if len(chains) != count:
        fail(f"{chains_path} gives {len(chains)} chains, {netlist_path} has {count} scan inputs")
    cache = {}
    result = {}
    exits = {}
    for chain, listed in sorted(chains.items()):
        elements, exits[chain] = walk(netlist, chain, set())
        if any(element[0] != "flop" for element in elements):
            fail(f"{netlist_path}: chain {chain} holds a lockup latch, which a chain of one clock never needs")
        compare(chain, [(name, parity) for _, name, parity in elements], listed, chains_path)
        result[chain] = [Row("flop", name, netlist.cells[name], domain_of(netlist, name, cache), parity, None, None)
                         for _, name, parity in elements]
    return netlist, result, exits


def strip_level(chains_path, netlist_path, pe_chains_path, pe_netlist_path):
    """Rows of every strip chain, with each PE pass expanded and every lockup latch in place."""
    pe_netlist, pe_chains, pe_exits = pe_level(pe_chains_path, pe_netlist_path)
    netlist = Netlist(netlist_path, "strip", cell_directions(pe_netlist_path))
    chains = read_chains(chains_path)
    blocks = {"pe"}
    check_known(chains, chains_path, netlist, blocks, pe_netlist)
    count = sum(1 for port in netlist.ports if port.startswith("scan_in["))
    if len(chains) != count:
        fail(f"{chains_path} gives {len(chains)} chains, {netlist_path} has {count} scan inputs")
    cache = {}
    result = {}
    for chain, listed in sorted(chains.items()):
        rows = []
        elements, _ = walk(netlist, chain, blocks, pe_exits)
        for number, element in enumerate(elements):
            if element[0] == "flop":
                _, name, parity = element
                rows.append(Row("flop", name, netlist.cells[name], domain_of(netlist, name, cache), parity, None, None))
            elif element[0] == "lockup":
                name = element[1]
                rows.append(Row("lockup", name, netlist.cells[name], domain_of(netlist, name, cache), None, None, None))
            else:
                _, block, index, parity = element
                clock = netlist.pins[block].get("clk")
                if clock is None:
                    fail(f"{netlist_path}: {block} has an open clk pin")
                domain = clock_port(netlist, clock, cache, block)
                if domain not in CLOCKS:
                    fail(f"{netlist_path}: {block} is clocked from the port {domain}, which is no clock")
                for row in pe_chains[index]:
                    if row.domain != "clk":
                        fail(f"{pe_netlist_path}: {row.instance} is clocked from {row.domain}, not from the PE's clk")
                    rows.append(Row("flop", f"{block}/{row.instance}", row.cell, domain, parity ^ row.inverted,
                                    block, number))
        compare(chain, [(row.instance, row.inverted) for row in rows if row.element == "flop"], listed, chains_path)
        result[chain] = rows
    return result


def lockup_reasons(chain, rows):
    """Reason of every lockup latch, from the flops on either side. A crossing without a latch fails, and
    so does a latch on another clock than the flop that launches into it."""
    reasons = {}
    previous = None
    pending = []
    for index, row in enumerate(rows + [None]):
        if row is not None and row.element == "lockup":
            pending.append(index)
            continue
        crossings = []
        if previous is not None and row is not None:
            before = rows[previous]
            if before.domain != row.domain:
                crossings.append(f"domain crossing {before.domain} to {row.domain}")
            if before.pass_number != row.pass_number:
                crossings.append(f"partition crossing {before.partition or 'top'} to {row.partition or 'top'}")
            if crossings and not pending:
                fail(f"chain {chain}: no lockup latch between {before.instance} ({before.domain}) "
                     f"and {row.instance} ({row.domain})")
        for latch in pending:
            if previous is not None and rows[latch].domain != rows[previous].domain:
                fail(f"chain {chain}: {rows[latch].instance} is clocked from {rows[latch].domain}, "
                     f"the flop before it from {rows[previous].domain}")
            reasons[latch] = " and ".join(crossings) or "no crossing"
        pending = []
        if row is not None:
            previous = index
    return reasons


def write_map(level, chains, sources, out):
    lines = [f"# scan chain map of the {level}, written by scripts/chain_map.py from {', '.join(sources)}",
             "# Position 0 is the flop next to scan_in. A lockup latch repeats the position of the flop",
             "# before it. inverted is 1 where the bit at scan_in reaches the flop inverted.",
             "chain,position,element,instance,cell,domain,inverted,reason"]
    summary = []
    for chain, rows in sorted(chains.items()):
        reasons = lockup_reasons(chain, rows)
        position = -1
        latches = {}
        for index, row in enumerate(rows):
            if row.element == "flop":
                position += 1
                lines.append(f"{chain},{position},flop,{row.instance},{row.cell},{row.domain},{row.inverted},")
            else:
                kind = " and ".join(re.findall(r"(domain|partition) crossing", reasons[index])) or "no"
                latches[kind] = latches.get(kind, 0) + 1
                lines.append(f"{chain},{position},lockup,{row.instance},{row.cell},{row.domain},,{reasons[index]}")
        summary.append((chain, position + 1, latches))
    text = "\n".join(lines) + "\n"
    if out:
        Path(out).parent.mkdir(parents=True, exist_ok=True)
        Path(out).write_text(text)
    else:
        sys.stdout.write(text)
    return summary


def main():
    parser = argparse.ArgumentParser(description="Scan chain map of the PE or strip from the stitch and the netlist")
    parser.add_argument("--level", choices=("pe", "strip"), required=True)
    parser.add_argument("--chains", required=True, help="chain file of the stitch (chain position instance inverted)")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--pe-chains", help="PE chain file, under the strip")
    parser.add_argument("--pe-netlist", help="PE netlist, under the strip")
    parser.add_argument("--out", help="map file to write; without it the map goes to standard output")
    args = parser.parse_args()
    if args.out:
        Path(args.out).unlink(missing_ok=True)

    if args.level == "strip":
        if not (args.pe_chains and args.pe_netlist):
            fail("the strip needs the PE chain file and netlist below it (--pe-chains, --pe-netlist)")
        chains = strip_level(args.chains, args.netlist, args.pe_chains, args.pe_netlist)
        sources = [args.chains, args.netlist, args.pe_chains, args.pe_netlist]
    else:
        _, chains, _ = pe_level(args.chains, args.netlist)
        sources = [args.chains, args.netlist]
    summary = write_map(args.level, chains, sources, args.out)

    stream = sys.stdout if args.out else sys.stderr
    total = {}
    for chain, length, latches in summary:
        for reason, count in latches.items():
            total[reason] = total.get(reason, 0) + count
        print(f"chain {chain}: {length} flops, {sum(latches.values())} lockup latches", file=stream)
    for reason, count in sorted(total.items()):
        print(f"lockup latches at a {reason} crossing: {count}", file=stream)
    print(f"{TOOL}: PASS {args.level} {len(summary)} chain{'s' if len(summary) > 1 else ''} of "
          f"{', '.join(str(length) for _, length, _ in summary)} "
          f"flops, {sum(total.values())} lockup latches" + (f", map in {args.out}" if args.out else ""), file=stream)


if __name__ == "__main__":
    main()
