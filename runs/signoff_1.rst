Closing run 1: both levels from a clean clone
=============================================

This run builds the PE and the strip from RTL to GDS in a fresh clone with an
empty build folder, signs off both levels, and runs our own checks and flat
timing on the final netlists and parasitics. It is the run that the README's
table of targets quotes.

=================  ==========================================================
Commit             e4b30e1 (flow as in runs/strip_route_5.rst, with the ECO's
                   slew margin at 20%)
Command            ``make signoff`` (SIGNOFF_FLAGS = -j 8, NUM_CORES = 8,
                   STRIP_THREADS = 4)
Started            2026-12-21 22:24:55
PE verdict         after 53 minutes (detailed route 29, sign-off 11)
Strip verdict      after 2 hours 32 minutes (route 31, ECO 28, sign-off 33)
=================  ==========================================================

Verdicts
--------

The PE::

    slack setup/func/SS pass 0.011197 ns (at least 0), in1_valid to u_scheduler.g_row[15].g_used.in_fail_idle_q[1]$_DFF_P_/D
    slack hold/func/FF pass 0.000319 ns (at least 0), u_in3.entry0[8]$_DFF_P_/QN to u_in3.credit_q$_SDFF_PN0_/SI
    slack hold/func/TT pass 0.005563 ns; hold/func/SS pass 0.008929 ns
    clocks slew/func/TT pass 46.377 ps (at most 60); port_skew/func/SS/clk pass 0.024034 ns (at most 0.0625)
    ir drop/VDD pass 0.42171 % (at most 0.5); drop/VSS pass 0.39414 %
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure that runs/signoff.csv records for the PE came out equal to the
recorded one (setup, hold, cell area, wire length, power), and the PE's
layout picture is the same file as before.

The strip's first whole run::

    slack setup/func/SS pass 0.029906 ns (at least 0), east_rx0_valid to u_pe7/in1_valid
    slack hold/func/FF pass 0.003455 ns (at least 0), south_tx1_credit to u_gap2/u_south_tx/credit_q$_SDFF_PN0_/D
    slack hold/func/TT pass 0.01171 ns (at least 0), u_pe1/scan_out[0] to scan_lockup_5/D
    slack hold/func/SS pass 0.016892 ns (at least 0), u_pe4/out3_data[29] to u_gap4/u_south_tx/data_q[29]$_DFF_P_/D
    clocks slew/func/TT pass 42.004 ps (at most 60), u_north7/rdata_q[7]$_DFF_P_/CLK; 0 of 4080 pins over
    clocks port_skew/func/SS/clk pass 0.042211 ns (at most 0.0625), u_east/u_tx0/credit_q$_SDFF_PN0_/CLK at 0.4578, mean 0.5
    electrical slew/func/SS pass 0 pins over; worst u_north1/wdata_q[5]$_DFF_P_/D 0.298 ns (at most 0.32)
    ir drop/VDD pass 1.3994 % (at most 1.9); drop/VSS pass 1.4399 %
    lvs wells fail 2336 n-wells reach no tap [open: tool: ...]
    record fail cell_area_um2: 2608.2, recorded as 2677.8; setup_slack_ns: 0.029906, recorded as 0.00214
    SIGNOFF FAIL strip (not signed off): 28 passed; failed: record; open: lvs; not applicable: frozen, antenna, rebuilt, faults

Setup and hold pass in every mode at every corner. The record check failed
because runs/signoff.csv still held run 4's figures. ``make signoff`` stops
at a failed verdict, so our own checks and flat timing were started by hand
on the same build, while the strip's sign-off was still running, with the
targets that it calls next (those of ``signoff-own``, and ``flat-timing`` in
two halves of two modes each). The figures that moved were then recorded with
``signoff run signoff/strip.toml --record --only
bench,design,placement,routing,power,slack,constrained,exceptions``, and
the pending row of flat timing was removed, since flat timing passes.

The second ``make signoff`` (started 01:08:11 at commit 9236b75, which
changes no input of the layout; the commits that followed during the run
change only the hand-off scripts) found every database up to date, signed
both levels off again, and ran our checks and flat timing itself. Every
figure of the strip's report equals that of the first run::

    SIGNOFF PASS pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed
    OPEN  lvs          6 of 7 items passed
    SIGNOFF OPEN strip (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults
    scan_shift_sim: PASS 4 chains, lengths 8460, 8457, 8446, 8441
    mbist_netlist_sim: PASS 32 macros in 2784 core cycles from starts 1, 2, 3, ones
    count_cells: PASS
    check_gds_hierarchy: PASS pe is placed 8 times as an instance of its own GDS cell
    ir_hierarchy: PASS
    flat_summary: PASS, 40 figures from 4 modes

That ``make signoff`` ended with exit 0 at 03:20, after 2 hours 12 minutes,
most of them in our gate-level simulations and the eight flat timing runs,
which it runs one after another. Its own checks and flat timing gave the
same figures as the first run's, which the tables below quote.

The one open item is the well-tap check, a fault of the command that stays
in signoff/pending with a reason that starts with 'tool:'. The strip is
therefore not signed off. Our own ``scripts/check_wells.py`` finds every
n-well of both GDS files tapped, and ``scripts/check_gds_hierarchy.py``
shows each PE copy in the strip's GDS to be an instance of the PE's own cell,
with the same children, positions and shapes::

    check_gds_hierarchy: pe holds 471187 instances and 292604 shapes on 13 layers, as build/pe/final.gds
    check_gds_hierarchy: 163 cells below pe (13 via cells, 148 library cells, empty: fakeram_256x64, fakeram_32x46), 0 missing, 0 added
    check_gds_hierarchy: note: 98 of them hold some shapes more than once in build/strip/final.gds, with the same geometry
    check_gds_hierarchy: 8 placements of pe in strip, 8 in build/strip/final.def (u_pe0 to u_pe7), all at the DEF's location and orientation
    check_gds_hierarchy: PASS pe is placed 8 times as an instance of its own GDS cell
    check_wells: PASS 4526 wells, all tapped

In 98 library cells the merged GDS holds some shapes twice, on the same
geometry, so the drawn layout is the same. The stream step leaves them in,
and we have not traced where the second copy comes from.

Our own checks
--------------

On the final netlists, GDS and sign-off reports of this run:

==============================  ===============================================================
Check                           Result
==============================  ===============================================================
Scan shift, PE                  PASS, 8 chains of 467, 467, 466, 466, 467, 467, 466, 466 flops
Scan shift, strip               PASS, 4 chains of 8,460, 8,457, 8,446 and 8,441 flops (0.12% from their mean)
MBIST, PE netlist               PASS, 32 macros, done read 2,784 core cycles after the request
MBIST, strip and PE netlists    PASS, 32 macros, 2,784 core cycles, from four start states
Control outputs after reset     PASS, 31 outputs known after every reset (RTL and PE netlist)
Cells and SLVT share            PASS, PE 26,064 cells with 18.9% SLVT; strip 17,838 cells with no SLVT
Well taps                       PASS, 4,526 of 4,526 wells of the strip's GDS and 292 of 292 of the PE's tapped
GDS hierarchy                   PASS, the PE placed 8 times as an instance of its own cell, at the DEF's locations
IR at the hierarchy             PASS, 1.82% VDD and 1.83% VSS, 2.28% and 2.29% at 1.25 times
                                the workload's power, against 3%
Flat timing                     PASS in func, shift, capture and mbist (below)
==============================  ===============================================================

IR at the hierarchy sums the strip's drop (1.399% VDD, 1.440% VSS) and the
PE's own (0.422% and 0.394%), from the two sign-off runs above.

Flat timing (``scripts/flat_timing.tcl``, every PE copy on its own netlist and
parasitics, port budgets from the strip's own register mean)::

    mode     corner check           all    registers  pe-internal  pe-boundary
    func     SS     setup         +30.3       +111.3
    func     SS     hold          +16.1        +16.1        +16.1        +19.8
    func     FF     hold           +3.0         +3.0         +3.0         +9.4
    shift    SS     setup        +830.2      +4301.3
    shift    FF     hold           +3.0         +3.0         +3.0         +9.4
    capture  FF     hold           +3.0         +3.0         +3.0         +9.4
    mbist    FF     hold           +3.0         +3.0         +3.0         +9.4
    flat_summary: PASS, 40 figures from 4 modes

The worst PE-internal hold, +3.0 ps at FF, runs from an MBIST collar's
address register into its SRAM in ``u_pe0``. The PE's own sign-off reads
+0.3 ps at FF on another path, so flat timing finds no PE-internal path
worse than the PE alone.

PE boundary. Sign-off times the PEs by their views, with early and late
arcs. Its worst hold from a PE output is ``u_pe4/out3_data[29]`` into
``u_gap4/u_south_tx/data_q[29]`` at both corners, the same path that flat
timing finds worst:

======  ===============  ===============
Corner  Sign-off (view)  Flat
======  ===============  ===============
SS      +16.9 ps         +19.8 ps
FF      +8.4 ps          +9.4 ps
======  ===============  ===============

Into the PEs, sign-off's worst hold is +20.1 ps at FF
(``south_rx0_data[0]`` into ``u_pe1/in2_data[0]``).

Clock balance and hold buffers
------------------------------

The balance step finds every register of each tap by its database name
(runs/strip_route_5.rst). Our own measurement of the clock arrival at the
port registers (``build/strip/reports/final_port_clocks.txt``, late arrival at
SS on the routed strip against the mean of all ``clk`` registers)::

    interface clock  count      min      max   spread    worst  register
    streams  clk      546    535.8    565.5     29.7     31.8  u_west/u_rx1/entry1[47]
    ahb      hclk      84    111.6    125.5     13.9      7.9  u_west/u_ahb/rdata_q[23]
    south    clk      292    489.9    558.8     68.8     43.7  u_pe6
    east     clk      145    491.4    500.4      9.0     42.3  u_east/u_tx0/credit_q
    jtag     tck       21    152.5    157.5      5.0      3.1  u_west/u_tap/state[8]
    scan     clk        5    541.2    556.6     15.4     22.9  u_west/u_bridge/addr_q[5]

Every interface stays within the 62.5 ps of doc/timing.rst. Sign-off's own
figure is 42.2 ps at SS (``u_east/u_tx0/credit_q``, 42.2 ps before the mean of
500.0 ps), 39.1 ps at TT and 38.3 ps at FF.

==================================  ===============  ===============
Figure                              run 4            this run
==================================  ===============  ===============
Hold buffers, clock tree stage      3,892            2,883
Hold buffers, route stage           not recorded     4
Hold buffers, ECO                   1,108            1,152
Slew buffers, ECO                   30               54
Placed top cells, final             17,035           17,838
Top cell area, final                2,677.8 um2      2,608.2 um2
==================================  ===============  ===============

Clock-pin slew. The clock tree stage gives every far group of clock pins its
own buffer (three groups, as in run 5), and the ECO adds no clock cells:

=========================  ==============  ==============
Worst clock-pin slew       run 4           this run
=========================  ==============  ==============
Clock tree, SS, estimate   82.5 ps         45.9 ps
Routed, SS, extracted      86.0 ps         47.0 ps
Sign-off, TT               43.9 ps (ECO)   42.0 ps
=========================  ==============  ==============

The clock tree figure comes from a short OpenROAD session on
``build/strip/cts.odb`` with the flow's own corners and placement parasitics
(``estimate_parasitics -placement``, worst ``slew_max_rise`` over every
``*/CLK`` pin); the routed figure is the ECO stage's own log line.

ECO route. The ECO kept its full re-route of every signal and clock net,
since the incremental route failed on untouched nets (runs/strip_route_5.rst).
Here it took six passes (3,710, 540, 296, 1, 1 and 0 violations) in
25 minutes on four threads.

A scratch trial on this run's ``route.odb`` then found the cause of that
failure. It is not missing guides, as ``flow/strip/eco.tcl`` says: the routed
database holds guides for 19,828 of its 19,849 signal and clock nets. It is
``extract_parasitics`` at the start of the ECO, which rewrites every routed
wire in the database (656,196 wire entries fell to 123,042), so the wires
that an incremental route keeps are no longer the router's. With the
parasitics extracted in a session of its own and read from SPEF, and only
the touched nets' wires destroyed, the router stopped once::

    [ERROR DRT-1231] Pin u_north3/rdata_q\[22\]$_DFF_P_/SE does not have access point

on an untouched net. With that net's wires destroyed as well, it ended clean:

======  ==========================  ==========================
Pass    incremental trial           full re-route (this run)
======  ==========================  ==========================
0       2,439 (11:55)               3,710 (9:50)
1       269 (12:49)                 540 (12:40)
2       213 (1:22)                  296 (1:51)
3       4 (1:14)                    1 (0:39)
4       0 (0:07)                    1, then 0
Total   27:29                       25:29
======  ==========================  ==========================

18,515 of the 18,659 untouched nets kept their wires exactly. After the
trial setup read +29.0 ps at SS and hold +3.4 ps at FF in the flow's own
analysis, against +31.3 and +4.5 ps after the full re-route. Track
assignment still works on every guide, so the incremental route saves no
time here, and the trial was not signed off. The flow keeps the full
re-route. Its comment on the cause is wrong, and stays in this release so
that the ECO stage's inputs remain those of the closing run.

Before and after
----------------

=============================  ========================  ==============================
Figure                         run 4                     this run
=============================  ========================  ==============================
Strip verdict                  OPEN: slack, lvs          OPEN: lvs (tool)
Setup, worst                   +2.1 ps (SS)              +29.9 ps (SS)
Hold, worst at FF              -6.2 ps, 3 endpoints      +3.5 ps
Hold, worst at TT              -1.1 ps, 1 endpoint       +11.7 ps
Hold, worst at SS              not recorded              +16.9 ps
Clock-pin slew, TT             43.9 ps                   42.0 ps
Port registers, clk, SS        50.5 ps                   42.2 ps
IR drop, VDD / VSS             1.40% / 1.42%             1.40% / 1.44%
Power, workload                158.2 mW                  158.2 mW
Flat hold, SS / FF             -16.3 / -6.2 ps (func)    +16.1 / +3.0 ps (every mode)
Flat port paths, SS            -41.7 ps                  +30.3 ps setup, hold above
PE verdict                     PASS                      PASS
=============================  ========================  ==============================

Not checked
-----------

- ``drt::check_drc`` run on the reloaded databases, in the same trial, reports
  markers that the router did not: 120 on ``route.odb``, 97 on this run's
  ``eco.odb``, where the router ended with none. Sign-off's DRC passes on
  213 of the strip's 1,065 windows. The markers were not looked into.

- The MBIST and scan simulations run without cell delays.
- Figures through an SRAM rest on its typical-only view with a 10% derate.
- The well-tap check of the sign-off command is open (tool). Our own check
  stands in for it.
