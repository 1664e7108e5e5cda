PE sign-off, run 1
==================

The first whole ``signoff run signoff/pe.toml`` read run 2's routed database
(runs/pe_route_2.rst) and failed four checks (structure, equiv, rtl and
gatesim), all from one fault of the written netlist::

    FAIL  structure    5 of 7 items passed
            fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[7]
    FAIL  equiv        4 of 7 items passed
            fail registers: 1 of 3732 registers' next states differ from the synthesised netlist: u_lsu.u_bank0.u_collar.compare_expected
    FAIL  gatesim      19 of 20 items passed
            fail final/test=mbist: fails from seed1, seed2, seed3: BENCH FAIL AHB read c960 gives ffffffff, model says 00000000

After ``buffer_ports`` the port ``scan_out[7]`` sits on a new net, and the old
internal net kept the name ``scan_out[7]``. ``write_verilog`` writes that name
unescaped, so in the netlist it aliases the port bit, which then has two
drivers, one of them the bank 0 collar's input. The finish and place stages
now rename such nets (flow/common/net_names.tcl) before writing. Run 2's
routed database was taken through the committed finish stage again, and the
second whole run passed::

    SIGNOFF PASS pe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ======================
Figure                          Value               Limit
==============================  ==================  ======================
Setup slack, SS, every mode     +11.2 ps            0
Setup slack, shift, SS          +3,974 ps           0
Hold slack, FF, every mode      +0.3 ps             0
Hold slack, SS                  +8.9 ps             0
Clock latency, SS               254 ps
Clock skew                      66 ps
Port skew                       41 ps               62.5 ps
Clock slew, TT                  46.4 ps             60 ps
Static IR drop                  0.42% (2.95 mV)     0.5%
Power, workload at 800 MHz      18.8 mW             (16.3 mW in the SRAMs)
Placed cells                    26,064
Utilization, final              56.9%
DRC, router violations          0, 0
==============================  ==================  ======================

The figures are in runs/signoff.csv (``--record``). Paths through the SRAMs
rest on their typical-only views with a 10% derate, so those are estimates.
Hold at FF has only 0.3 ps. The route stage repairs hold with a 5 ps margin
on global-route parasitics, and extraction took 5 ps of it. Flat timing
across the hierarchy reads hold inside a block a few ps worse than the block
alone, so this margin is the first thing to widen, and that needs a new
route of the PE.
