#!/usr/bin/env python3
"""Four-state check that no control output of the strip is unknown after its resets."""
import argparse
import re
from pathlib import Path

import netlist_sim

TOOL = "x_after_reset"
CONTROL = re.compile(r"(_valid|_ready|_credit|_up|_sender_up|^ahb_hreadyout|^ahb_hresp|^tdo)$")
PERIODS = {"clk": 1.25, "hclk": 2.5, "tck": 20.0}
RESETS = {"rst_n": "clk", "hresetn": "hclk", "trst_n": "tck"}


def testbench(ports, checked, folder):
    clocks = "\n".join(f"    initial begin\n        {name} = 1'b0;\n        #{0.1 + index * 0.37:.2f};\n"
                       f"        forever #{PERIODS[name] / 2} {name} = ~{name};\n    end"
                       for index, name in enumerate(PERIODS))
    inputs = [name for direction, _, name in ports if direction == "input" and name not in PERIODS]
    setup = "\n".join(f"        {name} = 0;" for name in inputs)
    checks = "\n".join(f"        if (checking && !seen[{index}] && ^{name} === 1'bx) begin\n"
                       f"            seen[{index}] = 1'b1;\n"
                       f"            $display(\"UNKNOWN {name} at %0t ps after %0s\", $time, phase);\n"
                       f"        end" for index, name in enumerate(checked))
    text = f"""`timescale 1ns/1ps
module x_after_reset_tb;
{netlist_sim.harness(ports, "strip")}
    reg checking;
    reg [{len(checked) - 1}:0] seen;
    reg [8 * 24 - 1:0] phase;

{clocks}

    always @(negedge clk) begin
{checks}
    end

    // The check starts once every reset has been held for its minimum and let go.
    initial begin
{setup}
        tms = 1'b1;
        checking = 1'b0;
        seen = 0;
        phase = "power-up reset";
        #40 rst_n = 1'b1;
        hresetn = 1'b1;
        trst_n = 1'b1;
        checking = 1'b1;
        #400;

        phase = "core reset alone";
        rst_n = 1'b0;
        #20 rst_n = 1'b1;
        #200;

        phase = "fabric reset alone";
        hresetn = 1'b0;
        #20 hresetn = 1'b1;
        #200;

        phase = "TAP reset alone";
        trst_n = 1'b0;
        #40 trst_n = 1'b1;
        #200;
        $display("DONE");
        $finish;
    end
endmodule
"""
    path = Path(folder) / "x_after_reset_tb.v"
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser(description="No control output of the strip is unknown after reset")
    parser.add_argument("--rtl", nargs="+", default=["rtl"], help="RTL folders; the first to define a module wins")
    parser.add_argument("--netlist", help="strip netlist (with --pe-netlist) in place of the strip RTL")
    parser.add_argument("--pe-netlist", help="PE netlist in place of the PE RTL")
    parser.add_argument("--build", default="build/checks/x_after_reset")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    folder = Path(args.build)

    sources = netlist_sim.design_sources(TOOL, folder, strip_netlist=args.netlist, pe_netlist=args.pe_netlist,
                                         rtl_folders=args.rtl)
    top_file = args.netlist or next(path for path in sources if path.name == "strip.v")
    ports = netlist_sim.module_ports(TOOL, top_file, "strip")
    missing = [name for name in list(PERIODS) + list(RESETS) if name not in {name for _, _, name in ports}]
    if missing:
        netlist_sim.fail(TOOL, f"strip has no port {missing[0]}")
    checked = [name for direction, _, name in ports if direction == "output" and CONTROL.search(name)]
    print(f"strip: {'netlist ' + args.netlist if args.netlist else 'RTL in ' + ' '.join(args.rtl)}, "
          f"PE {'netlist ' + args.pe_netlist if args.pe_netlist else 'RTL'}")
    print(f"checked at every falling clk edge after the resets: {' '.join(checked)}")
    print("not checked: data outputs, and scan_out, which carries the last flop of a chain and no reset clears")

    bench = testbench(ports, checked, folder)
    output = netlist_sim.run(TOOL, sources, bench, "x_after_reset_tb", folder, args.timeout)
    unknown = [line for line in output.splitlines() if line.startswith("UNKNOWN")]
    for line in unknown:
        print(f"FAIL {line[len('UNKNOWN '):]}")
    if "DONE" not in output.split():
        netlist_sim.fail(TOOL, f"the simulation did not finish, see {folder / 'simulation.log'}")
    if unknown:
        netlist_sim.fail(TOOL, f"{len(unknown)} of {len(checked)} control outputs unknown after reset")
    print(f"{TOOL}: PASS {len(checked)} control outputs known after every reset")


if __name__ == "__main__":
    main()
