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
AHB_STATUS_ADDR = 0x1820
AHB_FAIL_ADDR = 0x1824
AHB_POLL_GAP = 16
AHB_WAIT_LIMIT = 2000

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
{ahb_master}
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
{ahb_join}        $finish;
    end
endmodule
"""

# The AHB master polls from the request on, one NONSEQ read at a time, and reads both words again once
# the TAP has shifted out the whole status.
AHB_MASTER = """
    reg tap_finished;
    reg ahb_finished;
    reg [39:0] ahb_answer;
    reg [31:0] ahb_rdata;
    integer ahb_waits;

    assign ahb_hready = ahb_hreadyout;

    initial begin
        tap_finished = 1'b0;
        ahb_finished = 1'b0;
    end

    // An answer that never comes is NONE and an unknown response is X.
    task ahb_read;
        input [15:0] address;
        begin
            @(negedge hclk);
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = address;
            ahb_hwrite = 1'b0;
            ahb_hsize = 3'd2;
            ahb_waits = 0;
            while (ahb_hready !== 1'b1 && ahb_waits < {wait_limit}) begin
                @(negedge hclk);
                ahb_waits = ahb_waits + 1;
            end
            @(negedge hclk);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            while (ahb_hreadyout !== 1'b1 && ahb_waits < {wait_limit}) begin
                @(negedge hclk);
                ahb_waits = ahb_waits + 1;
            end
            if (ahb_hreadyout !== 1'b1)
                ahb_answer = "NONE";
            else if (ahb_hresp === 1'b0)
                ahb_answer = "OKAY";
            else if (ahb_hresp === 1'b1)
                ahb_answer = "ERROR";
            else
                ahb_answer = "X";
            ahb_rdata = ahb_hrdata;
        end
    endtask

    initial begin
        // from the Update-DR that sets the request
        wait (update_cycle !== 32'bx);
        ahb_answer = "OKAY";
        ahb_rdata = 32'h0;
        while (ahb_answer == "OKAY" && ahb_rdata[1] !== 1'b1 && !tap_finished) begin
            repeat ({gap}) @(negedge hclk);
            ahb_read({status_addr});
            $display("AHB_POLL %0s %h at %0d", ahb_answer, ahb_rdata, cycle);
        end

        wait (tap_finished);
        ahb_read({status_addr});
        $display("AHB_WORD %h %0s %h", {status_addr}, ahb_answer, ahb_rdata);
        ahb_read({fail_addr});
        $display("AHB_WORD %h %0s %h", {fail_addr}, ahb_answer, ahb_rdata);
        ahb_finished = 1'b1;
    end
"""

AHB_JOIN = """        tap_finished = 1'b1;
        wait (ahb_finished);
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
    parser.add_argument("--ahb-status", action="store_true",
                        help="also poll MBIST_STATUS over AHB and compare both AHB status words with the TAP's status")
    args = parser.parse_args()
    folder = Path(args.build)

    sources = netlist_sim.design_sources(TOOL, folder, strip_netlist=args.netlist, pe_netlist=args.pe_netlist,
                                         rtl_folders=args.rtl, models=args.models)
    top_file = args.netlist or next(path for path in sources if path.name == "strip.v")
    ports = netlist_sim.module_ports(TOOL, top_file, "strip")
    driven = ("clk", "hclk", "tck", "ahb_hready") if args.ahb_status else ("clk", "hclk", "tck")
    setup = "\n".join(f"        {name} = 0;" for direction, _, name in ports if direction == "input" and name not in driven)
    ahb_master = AHB_MASTER.format(wait_limit=AHB_WAIT_LIMIT, gap=AHB_POLL_GAP,
                                   status_addr=f"16'h{AHB_STATUS_ADDR:04x}",
                                   fail_addr=f"16'h{AHB_FAIL_ADDR:04x}") if args.ahb_status else ""
    bench = Path(folder) / "mbist_tb.v"
    bench.write_text(TESTBENCH.format(harness=netlist_sim.harness(ports, "strip"), setup=setup, ctrl=IR_MBIST_CTRL,
                                      status=IR_MBIST_STATUS, max_polls=MAX_POLLS, ahb_master=ahb_master,
                                      ahb_join=AHB_JOIN if args.ahb_status else ""))
    strip = f"strip netlist {args.netlist}" if args.netlist else f"strip RTL in {' '.join(args.rtl)}"
    pe = f"PE netlist {args.pe_netlist}" if args.pe_netlist else "PE RTL"
    print(f"{strip} above the {pe}")
    print(f"macro models from {args.models}")
    if args.ahb_status:
        print(f"MBIST_STATUS polled over AHB at 0x{AHB_STATUS_ADDR:04x}, MBIST_FAIL read at 0x{AHB_FAIL_ADDR:04x}")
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
        if args.ahb_status:
            found += judge_ahb(output, status, folder / log_name)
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


def ahb_word(text):
    """A word as the bench prints it in hex, or None when any bit is unknown."""
    return int(text, 16) if re.fullmatch(r"[0-9a-fA-F]{8}", text) else None


ANSWERS = {"OKAY": "OKAY", "ERROR": "ERROR", "NONE": "no answer", "X": "an unknown response"}


def judge_ahb(output, status, log):
    """Problems of the AHB polls and of both status words against the TAP's 35-bit status."""
    request = re.search(r"^START (\d+)", output, flags=re.M)
    if not request:
        netlist_sim.fail(TOOL, f"no request seen, see {log}")
    start = int(request.group(1))
    polls = [(ANSWERS[answer], ahb_word(value), int(cycle) - start)
             for answer, value, cycle in re.findall(r"^AHB_POLL (\w+) (\S+) at (\d+)", output, flags=re.M)]
    words = {int(address, 16): (ANSWERS[answer], ahb_word(value))
             for address, answer, value in re.findall(r"^AHB_WORD (\w+) (\w+) (\S+)", output, flags=re.M)}
    problems = []
    if not polls:
        problems.append(f"no AHB poll of MBIST_STATUS, see {log}")

    # Polls in runs of one value, with cycles from the request
    runs = []
    for answer, value, cycle in polls:
        shown = answer if answer != "OKAY" else "unknown" if value is None else \
            f"{value:03b}" if value < 8 else f"0x{value:08x}"
        if runs and runs[-1][0] == shown:
            runs[-1][2] = cycle
        else:
            runs.append([shown, cycle, cycle])
    if runs:
        print(f"{log.name}: {len(polls)} AHB polls: " +
              ", ".join(f"{shown} at {first}" if first == last else f"{shown} from {first} to {last}"
                        for shown, first, last in runs))

    bad = [(answer, value, cycle) for answer, value, cycle in polls if answer != "OKAY" or value is None or value >= 8]
    if bad:
        answer, value, cycle = bad[0]
        read = answer if answer != "OKAY" else "unknown bits" if value is None else f"0x{value:08x}"
        problems.append(f"AHB read of MBIST_STATUS at 0x{AHB_STATUS_ADDR:04x} gets {read} "
                        f"{cycle} cycles after the request ({len(bad)} of {len(polls)} polls)")
    done = next((index for index, (_, value, _) in enumerate(polls) if value is not None and value & 2), None)
    if not bad and done is None:
        problems.append(f"done not read over AHB in {len(polls)} polls")
    elif not bad and not any(value & 1 for _, value, _ in polls[:done]):
        problems.append(f"busy not read over AHB before done, in {done} polls")

    # Both words against the TAP's status
    expected = {AHB_STATUS_ADDR: ("MBIST_STATUS", status[-3:]), AHB_FAIL_ADDR: ("MBIST_FAIL", status[:-3])}
    for address, (name, bits) in expected.items():
        if address not in words:
            problems.append(f"no AHB read of {name} at 0x{address:04x} after done, see {log}")
            continue
        answer, value = words[address]
        tap_value = int(bits, 2) if re.fullmatch(r"[01]+", bits) else None
        if answer != "OKAY":
            problems.append(f"AHB read of {name} at 0x{address:04x} after done gets {answer}")
        elif value is None or value != tap_value:
            read = "unknown bits" if value is None else f"0x{value:08x}"
            problems.append(f"AHB read of {name} at 0x{address:04x} gives {read}, the TAP's status reads {bits}")
        else:
            print(f"{log.name}: AHB {name} 0x{value:08x} matches the TAP's status")
    return problems


if __name__ == "__main__":
    main()
