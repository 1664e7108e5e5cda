#!/usr/bin/env python3
"""MBIST through the TAP on the strip with its PE netlist, counting core cycles to done."""
import argparse
import re
from pathlib import Path

import netlist_sim

TOOL = "mbist_netlist_sim"
MACROS = 32
CYCLE_LIMIT = 10000
IR_MBIST_CTRL = "4'b1000"
IR_MBIST_STATUS = "4'b1001"
MAX_POLLS = 200

TESTBENCH = """`timescale 1ns/1ps
module mbist_tb;
{harness}
    reg tdo_pin;
    reg [31:0] cycle;
    reg [31:0] tck_rise_cycle;
    reg [31:0] capture_cycle;
    reg [31:0] update_cycle;
    reg [63:0] data_out;
    reg [3:0] ir_out;
    reg bit_out;
    integer polls;
    integer n;

    initial begin
        clk = 1'b0;
        forever #0.625 clk = ~clk;
    end

    initial begin
        hclk = 1'b0;
        #0.4;
        forever #1.25 hclk = ~hclk;
    end

    initial cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    // The chip's TDO pin retimes tdo on the falling edge of tck.
    always @(negedge tck)
        tdo_pin <= tdo;

    task tap_step;
        input tms_value;
        input tdi_value;
        output tdo_value;
        begin
            tms = tms_value;
            tdi = tdi_value;
            #5 tdo_value = tdo_pin;
            #5 tck = 1'b1;
            tck_rise_cycle = cycle;
            #10 tck = 1'b0;
        end
    endtask

    // Run-Test/Idle to Run-Test/Idle
    task shift_ir;
        input [3:0] instruction;
        begin
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            for (n = 0; n < 4; n = n + 1) begin
                tap_step(n == 3, instruction[n], bit_out);
                ir_out[n] = bit_out;
            end
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
        end
    endtask

    task shift_dr;
        input [63:0] data_in;
        input integer length;
        begin
            data_out = 64'h0;
            tap_step(1'b1, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            tap_step(1'b0, 1'b0, bit_out);
            capture_cycle = tck_rise_cycle;
            for (n = 0; n < length; n = n + 1) begin
                tap_step(n == length - 1, data_in[n], bit_out);
                data_out[n] = bit_out;
            end
            tap_step(1'b1, 1'b0, bit_out);
            update_cycle = tck_rise_cycle;
            tap_step(1'b0, 1'b0, bit_out);
        end
    endtask

    initial begin
{setup}
        tck = 1'b0;
        tms = 1'b1;
        tdi = 1'b0;
        #40 rst_n = 1'b1;
        hresetn = 1'b1;
        trst_n = 1'b1;
        #100;

        // Test-Logic-Reset, then Run-Test/Idle
        for (n = 0; n < 5; n = n + 1)
            tap_step(1'b1, 1'b0, bit_out);
        tap_step(1'b0, 1'b0, bit_out);
        shift_ir({ctrl});
        $display("IR_CAPTURE %b", ir_out);
        shift_dr(64'h1, 1);
        $display("START %0d", update_cycle);
        shift_ir({status});

        // Busy, done and refused only while polling
        polls = 0;
        data_out = 64'h0;
        while (data_out[1] !== 1'b1 && polls < {max_polls}) begin
            shift_dr(64'h0, 3);
            $display("POLL %b at %0d", data_out[2:0], capture_cycle);
            polls = polls + 1;
        end
        $display("DONE_SEEN %0d", capture_cycle);
        shift_dr(64'h0, 35);
        $display("STATUS %b", data_out[34:0]);
        $finish;
    end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="MBIST through the TAP on the netlists")
    parser.add_argument("--netlist", help="strip netlist; without it the strip RTL stands above the PE netlist")
    parser.add_argument("--pe-netlist", help="PE netlist; without it the PE RTL")
    parser.add_argument("--rtl", nargs="+", default=["rtl"], help="RTL folders for the strip when no strip netlist")
    parser.add_argument("--models", default="tb/models", help="folder of the macro models")
    parser.add_argument("--build", default="build/checks/mbist")
    parser.add_argument("--starts", nargs="+", default=["1", "2", "3", "ones"],
                        help="register starts on netlists: seeds, ones, or x for unknown")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    folder = Path(args.build)

    sources = netlist_sim.design_sources(TOOL, folder, strip_netlist=args.netlist, pe_netlist=args.pe_netlist,
                                         rtl_folders=args.rtl, models=args.models)
    top_file = args.netlist or next(path for path in sources if path.name == "strip.v")
    ports = netlist_sim.module_ports(TOOL, top_file, "strip")
    clocks = ("clk", "hclk", "tck")
    setup = "\n".join(f"        {name} = 0;" for direction, _, name in ports if direction == "input" and name not in clocks)
    bench = Path(folder) / "mbist_tb.v"
    bench.write_text(TESTBENCH.format(harness=netlist_sim.harness(ports, "strip"), setup=setup, ctrl=IR_MBIST_CTRL,
                                      status=IR_MBIST_STATUS, max_polls=MAX_POLLS))
    strip = f"strip netlist {args.netlist}" if args.netlist else f"strip RTL in {' '.join(args.rtl)}"
    pe = f"PE netlist {args.pe_netlist}" if args.pe_netlist else "PE RTL"
    print(f"{strip} above the {pe}")
    print(f"macro models from {args.models}")
    image = netlist_sim.compile_bench(TOOL, sources, bench, "mbist_tb", folder, args.timeout)

    # Netlist registers without reset start random or all ones, as in gatesim, because an unknown start
    # makes reconvergent logic read X where the function is known. A result that depends on the start fails.
    netlist = args.netlist or args.pe_netlist
    starts = args.starts if netlist else ["x"]
    problems = []
    results = {}
    for start in starts:
        plusargs = [] if start == "x" else ["+start_ones"] if start == "ones" else [f"+start_seed={int(start)}"]
        log_name = f"simulation_{start}.log"
        output = netlist_sim.simulate(TOOL, image, folder, args.timeout, plusargs, log_name)
        cycles, status, found = judge(output, folder / log_name)
        results[start] = (cycles, status)
        problems += [f"{problem} (start {start})" for problem in found]
    if len(set(results.values())) > 1:
        problems.append("the result depends on the start: " +
                        ", ".join(f"{start} {cycles} cycles" for start, (cycles, _) in results.items()))
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        netlist_sim.fail(TOOL, f"{len(problems)} problems")
    cycles = next(iter(results.values()))[0]
    print(f"{TOOL}: PASS {MACROS} macros in {cycles} core cycles from starts {', '.join(starts)}")


def judge(output, log):
    """Core cycles, final status and problems of one run."""
    values = dict(re.findall(r"^(IR_CAPTURE|START|DONE_SEEN|STATUS) (\S+)", output, flags=re.M))
    polls = re.findall(r"^POLL (\S+)", output, flags=re.M)
    if "STATUS" not in values or not polls:
        netlist_sim.fail(TOOL, f"no status read, see {log}")
    status = values["STATUS"]
    problems = []
    if values["IR_CAPTURE"] != "0101":
        problems.append(f"the instruction register captures {values['IR_CAPTURE']}, expected 0101")
    if polls[0] != "001":
        problems.append(f"status {polls[0]} at the first poll, expected busy (001)")
    if status[-3:] != "010":
        problems.append(f"busy, done, refused are {status[-1]}, {status[-2]}, {status[-3]} at the end, expected 0, 1, 0")
    fails = [f"PE{index // 4} macro {index % 4}" for index in range(MACROS) if status[-4 - index] != "0"]
    if fails:
        problems.append(f"{len(fails)} of {MACROS} macros fail or read unknown: {', '.join(fails[:8])}")
    cycles = int(values["DONE_SEEN"]) - int(values["START"])
    print(f"{log.name}: status {status[:-3]} {status[-3:]} after {len(polls)} polls")
    if polls[-1][-2] != "1":
        problems.append(f"done not read in {len(polls)} polls over {cycles} core cycles")
    else:
        print(f"{log.name}: mbist_cycles {cycles} (request at Update-DR to the Capture-DR that first reads done)")
        if cycles >= CYCLE_LIMIT:
            problems.append(f"{cycles} core cycles, limit {CYCLE_LIMIT}")
    return cycles, status, problems


if __name__ == "__main__":
    main()
