include = "signoff/strip_eco1.limits.toml"

# The patched copy's RTL, bench and model, written by make eco1-src
design = "build/strip_eco1/src/strip_eco1.json"

[files]
synth = "build/strip_eco1/synth.v"
odb = "build/strip_eco1/final.odb"
gds = "build/strip_eco1/final.gds"

# The ECO changes only logic inside u_west, on a copy of the released strip's database.
[frozen]
start = "build/strip/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = []
reason = "the logic cells of the replaced fan-in cones are removed by the ECO"

# ECO size, from the first ECO build (runs/strip_eco1.rst)
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 5000

# Modes, main one first
[[mode]]
name = "func"
sdc = ["sdc/strip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/strip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/strip_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["sdc/strip_mbist.sdc"]

# SRAM macros inside the PE, with our own plain-overwrite models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

# PE partition, placed as u_pe0 to u_pe7
[[macro]]
name = "pe"
lef = "build/pe/pe_final.lef"
gds = "build/pe/final.gds"
lib = { slow = "build/pe/pe_final_ss.lib", typical = "build/pe/pe_final_tt.lib", fast = "build/pe/pe_final_ff.lib" }

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "capture", "mbist"]
reason = "outside reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "outside TAP reset pin, into an assert-now, release-on-tck synchronizer; test_mode blocks it in capture and shift"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_en is free in shift, so the synchronizer stages are also chain links, and the tester holds both resets inactive"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["*u_ahb*"]
to = ["*u_bridge*u_request_sync*", "*u_bridge*u_link_request_sync*"]
reason = "AHB request and link request, each into a two-flop synchronizer on clk"

[[crossing]]
scheme = "qualified"
from = ["*u_ahb*hold_*"]
reason = "address, write bit and write data, held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["*u_bridge*"]
to = ["*u_ahb*u_ack_sync*", "*u_ahb*u_link_ack_sync*"]
reason = "acknowledge and link acknowledge, each into a two-flop synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*u_ahb*u_core_up_sync*"]
reason = "core-up flag into a two-flop synchronizer on hclk; synthesis may merge its flop with the equal up flops of the edge links, so the source goes by any name"

[[crossing]]
scheme = "qualified"
from = ["*u_bridge*error_q*", "*u_bridge*rdata_q*"]
reason = "answer held with the acknowledge until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["*u_tap*request_q*"]
reason = "MBIST request from the TAP into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["*u_mbist*busy_q*", "*u_mbist*done_q*", "*u_mbist*refused_q*", "*u_mbist*fail_q*"]
reason = "MBIST status, each bit into its own two-flop synchronizer on tck; the fail flags stay still once done is set"

# Scan path into PE0
[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
to = ["u_pe0.scan_in"]
reason = "scan path only. Each top chain leaves its last TAP flop through a DLLx1 lockup latch into the head of a PE0 chain, where scan_in reaches only a scan flop's SI pin, which captures only while scan_en is high. In shift tck and clk pulse in phase, and the latch, open while tck is low, holds the previous bit through the high half of the cycle, so the new bit reaches the PE half a cycle after tck rises and is taken on the next clk edge. The step is timed in the shift mode. In func, capture and mbist scan_en is held low and nothing crosses"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and lockup latches are added after the floorplan and the chains are stitched by placement, so the RTL ties the chain outputs low"

[[inserted]]
hold = { "u_pe*/scan_in" = 0 }
stage = "layout"
reason = "the stitch puts top flops and lockup latches in front of every PE scan input, where the RTL wires it to a scan port or to a neighbour's scan_out. Inside the PE each one reaches only the SI pin of a scan flop, which ignores it while scan_en is 0, so the functional comparison holds all 64 pins at 0"

# Allowed structures
[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "DLLx1 lockup latches where a chain crosses a clock domain or a partition boundary"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave handles every beat alone, ignores protection, and treats IDLE like BUSY and NONSEQ like SEQ, so these bus inputs are read by nothing"

# Power from the bumps, 50 um pitch, VDD and VSS in alternate columns from x = 25 um to 675 um, three points under each pad on the M9 band of its column
[power]
mode = "func"
sources.VDD = [
    ["M9", 25.0, 14.0], ["M9", 25.0, 20.0], ["M9", 25.0, 26.0], ["M9", 25.0, 64.0], ["M9", 25.0, 70.0], ["M9", 25.0, 76.0], ["M9", 25.0, 114.0], ["M9", 25.0, 120.0], ["M9", 25.0, 126.0],
    ["M9", 125.0, 14.0], ["M9", 125.0, 20.0], ["M9", 125.0, 26.0], ["M9", 125.0, 64.0], ["M9", 125.0, 70.0], ["M9", 125.0, 76.0], ["M9", 125.0, 114.0], ["M9", 125.0, 120.0], ["M9", 125.0, 126.0],
    ["M9", 225.0, 14.0], ["M9", 225.0, 20.0], ["M9", 225.0, 26.0], ["M9", 225.0, 64.0], ["M9", 225.0, 70.0], ["M9", 225.0, 76.0], ["M9", 225.0, 114.0], ["M9", 225.0, 120.0], ["M9", 225.0, 126.0],
    ["M9", 325.0, 14.0], ["M9", 325.0, 20.0], ["M9", 325.0, 26.0], ["M9", 325.0, 64.0], ["M9", 325.0, 70.0], ["M9", 325.0, 76.0], ["M9", 325.0, 114.0], ["M9", 325.0, 120.0], ["M9", 325.0, 126.0],
    ["M9", 425.0, 14.0], ["M9", 425.0, 20.0], ["M9", 425.0, 26.0], ["M9", 425.0, 64.0], ["M9", 425.0, 70.0], ["M9", 425.0, 76.0], ["M9", 425.0, 114.0], ["M9", 425.0, 120.0], ["M9", 425.0, 126.0],
    ["M9", 525.0, 14.0], ["M9", 525.0, 20.0], ["M9", 525.0, 26.0], ["M9", 525.0, 64.0], ["M9", 525.0, 70.0], ["M9", 525.0, 76.0], ["M9", 525.0, 114.0], ["M9", 525.0, 120.0], ["M9", 525.0, 126.0],
    ["M9", 625.0, 14.0], ["M9", 625.0, 20.0], ["M9", 625.0, 26.0], ["M9", 625.0, 64.0], ["M9", 625.0, 70.0], ["M9", 625.0, 76.0], ["M9", 625.0, 114.0], ["M9", 625.0, 120.0], ["M9", 625.0, 126.0],
]
sources.VSS = [
    ["M9", 75.0, 14.0], ["M9", 75.0, 20.0], ["M9", 75.0, 26.0], ["M9", 75.0, 64.0], ["M9", 75.0, 70.0], ["M9", 75.0, 76.0], ["M9", 75.0, 114.0], ["M9", 75.0, 120.0], ["M9", 75.0, 126.0],
    ["M9", 175.0, 14.0], ["M9", 175.0, 20.0], ["M9", 175.0, 26.0], ["M9", 175.0, 64.0], ["M9", 175.0, 70.0], ["M9", 175.0, 76.0], ["M9", 175.0, 114.0], ["M9", 175.0, 120.0], ["M9", 175.0, 126.0],
    ["M9", 275.0, 14.0], ["M9", 275.0, 20.0], ["M9", 275.0, 26.0], ["M9", 275.0, 64.0], ["M9", 275.0, 70.0], ["M9", 275.0, 76.0], ["M9", 275.0, 114.0], ["M9", 275.0, 120.0], ["M9", 275.0, 126.0],
    ["M9", 375.0, 14.0], ["M9", 375.0, 20.0], ["M9", 375.0, 26.0], ["M9", 375.0, 64.0], ["M9", 375.0, 70.0], ["M9", 375.0, 76.0], ["M9", 375.0, 114.0], ["M9", 375.0, 120.0], ["M9", 375.0, 126.0],
    ["M9", 475.0, 14.0], ["M9", 475.0, 20.0], ["M9", 475.0, 26.0], ["M9", 475.0, 64.0], ["M9", 475.0, 70.0], ["M9", 475.0, 76.0], ["M9", 475.0, 114.0], ["M9", 475.0, 120.0], ["M9", 475.0, 126.0],
    ["M9", 575.0, 14.0], ["M9", 575.0, 20.0], ["M9", 575.0, 26.0], ["M9", 575.0, 64.0], ["M9", 575.0, 70.0], ["M9", 575.0, 76.0], ["M9", 575.0, 114.0], ["M9", 575.0, 120.0], ["M9", 575.0, 126.0],
    ["M9", 675.0, 14.0], ["M9", 675.0, 20.0], ["M9", 675.0, 26.0], ["M9", 675.0, 64.0], ["M9", 675.0, 70.0], ["M9", 675.0, 76.0], ["M9", 675.0, 114.0], ["M9", 675.0, 120.0], ["M9", 675.0, 126.0],
]
