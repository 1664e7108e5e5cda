"""Icarus runs of the strip and PE, on RTL, netlists or a mix, for the project's own checks."""
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]

# The kit's flops and latches switch in zero time. Behind a clock tree of zero-delay buffers a flop
# would then see its neighbour's new Q in the same edge, so every register output gets 10 ps.
# With +start_seed=N or +start_ones, every register takes a random bit (or a one) at its first clock
# edge instead of D. Without them it starts unknown, as before.
REGISTER_CELLS = re.compile(r"^(SDF|DFF|DHL|DLL|DLH)")
CELL_NAME = re.compile(r"\b(\w+?)_ASAP7_75t_(R|L|SL)\b")
Q_DELAY_NS = 0.01


def fail(tool, text):
    print(f"{tool}: FAIL {text}")
    sys.exit(1)


def kit_libraries(tool):
    paths = [KIT / name for name in KIT_FILES]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        fail(tool, f"no cell models at {missing[0]}")
    return paths


def kit_ports():
    """Ports of every kit cell, in order, with the outputs marked."""
    cells = {}
    for path in kit_libraries("netlist_sim"):
        for name, ports, body in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", path.read_text(),
                                            flags=re.M | re.S):
            outputs = set()
            for names in re.findall(r"^\s*output\s+([^;]+);", body, flags=re.M):
                outputs |= {item.strip() for item in names.split(",")}
            cells[name] = [(port.strip(), port.strip() in outputs) for port in ports.split(",") if port.strip()]
    return cells


def prepare_netlist(tool, source, folder):
    """Copy of a netlist for simulation: every threshold voltage maps to the RVT model, the only one
    that the kit ships, and registers go through the delayed wrappers."""
    if not Path(source).is_file():
        fail(tool, f"no netlist {source}")
    used = set()

    def rename(match):
        base = match.group(1)
        if REGISTER_CELLS.match(base):
            used.add(base)
            return f"{base}_ASAP7_75t_R_sim"
        return f"{base}_ASAP7_75t_R"

    text = CELL_NAME.sub(rename, Path(source).read_text())
    target = Path(folder) / Path(source).name.replace(".v", f"_{Path(source).parent.name}_sim.v")
    target.write_text(text)
    return target, used


START_VALUE = """    reg start_active;
    reg start_value;
    integer start_seed;
    integer draw;
    integer index;
    initial begin
        start_active = 1'b0;
        start_value = 1'b0;
        if ($test$plusargs("start_ones")) begin
            start_active = 1'b1;
            start_value = 1'b1;
        end else if ($value$plusargs("start_seed=%d", start_seed)) begin
            for (index = 0; index < start_seed; index = index + 1)
                draw = $random;
            start_active = 1'b1;
            start_value = draw[31];
        end
    end
    always @(posedge {clock})
        start_active <= #{delay} 1'b0;
    wire D_cell = start_active ? start_value : D;"""


def register_wrappers(tool, used, folder):
    cells = kit_ports()
    lines = [f"// Registers with {Q_DELAY_NS} ns of Q delay over the kit's models, written by scripts/netlist_sim.py",
             "`timescale 1ns/1ps"]
    for base in sorted(used):
        kit_name = f"{base}_ASAP7_75t_R"
        if kit_name not in cells:
            fail(tool, f"no kit model for {kit_name}")
        ports = cells[kit_name]
        lines.append(f"module {kit_name}_sim ({', '.join(name for name, _ in ports)});")
        for name, is_output in ports:
            lines.append(f"    {'output' if is_output else 'input'} {name};")
            if is_output:
                lines.append(f"    wire {name}_cell;")
                lines.append(f"    assign #{Q_DELAY_NS} {name} = {name}_cell;")
        clock = "CLK" if any(name == "CLK" for name, _ in ports) else None
        if clock and any(name == "D" for name, _ in ports):
            lines += START_VALUE.format(clock=clock, delay=Q_DELAY_NS / 2).splitlines()
        connections = ", ".join(f".{name}({name}_cell)" if is_output else
                                f".D(D_cell)" if name == "D" and clock else f".{name}({name})" for name, is_output in ports)
        lines.append(f"    {kit_name} u_cell ({connections});")
        lines.append("endmodule")
    path = Path(folder) / "register_wrappers.v"
    path.write_text("\n".join(lines) + "\n")
    return path


def rtl_files(tool, top, folders):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "rtl_files.py"), top, *folders],
                            capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        fail(tool, f"rtl_files.py {top}: {result.stderr.strip() or result.stdout.strip()}")
    return [ROOT / line for line in result.stdout.split()]


def design_sources(tool, folder, strip_netlist=None, pe_netlist=None, rtl_folders=("rtl",), models="tb/models",
                   with_strip=True):
    """Sources of the strip (its netlist or RTL, with the PE's netlist or RTL below it), or of the PE alone."""
    Path(folder).mkdir(parents=True, exist_ok=True)
    sources = []
    used = set()
    if strip_netlist:
        path, cells = prepare_netlist(tool, strip_netlist, folder)
        sources.append(path)
        used |= cells
        if not pe_netlist:
            fail(tool, "a strip netlist needs the PE netlist below it")
    elif with_strip:
        for path in rtl_files(tool, "strip", rtl_folders):
            defines_pe = re.search(r"^\s*module\s+pe\b", path.read_text(), flags=re.M)
            if not (pe_netlist and defines_pe):
                sources.append(path)
    if pe_netlist:
        path, cells = prepare_netlist(tool, pe_netlist, folder)
        sources.append(path)
        used |= cells
    model_files = sorted((ROOT / models).glob("*.v"))
    if not model_files:
        fail(tool, f"no macro models in {models}")
    sources += model_files
    if used:
        sources.append(register_wrappers(tool, used, folder))
    return sources


def module_ports(tool, path, module):
    """Ports of a module as (direction, width, name), from ANSI RTL or a netlist header."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    match = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", text, flags=re.M | re.S)
    if not match:
        fail(tool, f"no module {module} in {path}")
    ports = []
    for direction, rest in re.findall(r"\b(input|output)\b\s*((?:wire\s+|reg\s+)?(?:\[[^\]]+\])?\s*[\w\s,]+?)\s*[;,)]",
                                      match.group(1)):
        width = re.search(r"\[(\d+):(\d+)\]", rest)
        size = abs(int(width.group(1)) - int(width.group(2))) + 1 if width else 1
        names = re.sub(r"^(wire|reg)\s+|\[[^\]]+\]", "", rest).replace(",", " ").split()
        ports += [(direction, size, name) for name in names]
    if not ports:
        fail(tool, f"no ports found for {module} in {path}")
    return ports


def harness(ports, top, instance="dut"):
    """Declarations for every port and the instance; inputs are regs named after the ports."""
    lines = []
    for direction, size, name in ports:
        kind = "reg " if direction == "input" else "wire"
        width = f"[{size - 1}:0] " if size > 1 else ""
        lines.append(f"    {kind} {width}{name};")
    connections = ",\n".join(f"        .{name}({name})" for _, _, name in ports)
    lines.append(f"    {top} {instance} (\n{connections}\n    );")
    return "\n".join(lines)


def compile_bench(tool, sources, testbench, top, folder, timeout):
    """Compile with Icarus; returns the image. A failed compile or a time-out fails."""
    folder = Path(folder).resolve()
    image = folder / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top, str(testbench)] + [str(path) for path in sources]
    command += [arg for path in kit_libraries(tool) for arg in ("-l", str(path))]
    log = folder / "compile.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(tool, "iverilog is not installed")
    except subprocess.TimeoutExpired:
        fail(tool, f"compile ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        fail(tool, f"compile failed, see {log}: {(errors or ['?'])[0]}")
    return image


def simulate(tool, image, folder, timeout, plusargs=(), log_name="simulation.log"):
    """Run a compiled image; returns the simulation's output. A crash or time-out fails."""
    folder = Path(folder).resolve()
    try:
        result = subprocess.run(["vvp", "-n", str(image), *plusargs], capture_output=True, text=True,
                                timeout=timeout, cwd=folder)
    except subprocess.TimeoutExpired:
        fail(tool, f"simulation ran past {timeout} s")
    (folder / log_name).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(tool, f"simulation exited with {result.returncode}, see {folder / log_name}")
    return result.stdout


def run(tool, sources, testbench, top, folder, timeout, plusargs=()):
    """Compile with Icarus and run; returns the simulation's output. A crash or time-out fails."""
    image = compile_bench(tool, sources, testbench, top, folder, timeout)
    return simulate(tool, image, folder, timeout, plusargs)
