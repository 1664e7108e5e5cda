ECO 1 on the signed-off strip: development build
================================================

ECO 1 adds two read-only MBIST status words to the window of PE 0
(MBIST_STATUS at 0x1820 and MBIST_FAIL at 0x1824, answered by the
configuration bridge), clears the MBIST result when the controller takes a
request, and moves the IDCODE to version 2 (0x20008001). Every change lies in
``u_west``, with no new flop, port, pin or clock cell. This record covers the
first build of the ECO on the released strip's database from closing run 2
(runs/signoff_2.rst), and its sign-off, which passes. The closing run that
rebuilds everything from a clean clone is still to come.

=================  ==========================================================
Start              build/strip/final.odb and final.spef of closing run 2
                   (commit 60616a7), the released netlist build/strip/synth.v
Patches            eco/eco1/rtl.patch, eco/eco1/bench.patch, applied by
                   ``make eco1-src`` to a copy in build/strip_eco1/src
Resynthesis        ``make eco1-synth``, 20 s, the strip's synthesis settings.
                   The released RTL through the same rule gives the released
                   netlist again, byte for byte apart from source paths.
Layout ECO         eco/eco1/stage.tcl 35.5 min, extraction 13 s,
                   eco/eco1/stage_hold.tcl 26.7 min, finish 2.1 min, GDS
                   14 s; four threads
Sign-off           ``signoff run -j 12 signoff/strip_eco1.toml --record``,
                   06:58 to 07:18 on 2026-12-23 (20 min)
=================  ==========================================================

The changed cones
-----------------

``eco/eco1/cones.py`` reads both synthesized netlists flat and traces each
register input, output port and macro input back to registers, ports, macro
outputs and constants. A cone counts as changed when its structure over the
same named leaves differs. Of 7,391 endpoints, 210 register inputs changed:
86 in the bridge, 72 in the MBIST controller, 51 in the TAP and the first
stage of the AHB acknowledge synchronizer. Only 72 of them differ in
function. The rest count because ABC rebuilt the shared logic of the three
changed modules, so the ECO replaces more cells than the change needs. No
register is added or removed, and 33 registers keep their cells but change
their Yosys suffix (``error_q`` and ``rdata_q``, which lost their synchronous
reset). The new cones hold 1,059 cells, of which 294 gate outputs already
exist in the layout and are reused, leaving 758 new cells.

The layout steps
----------------

The first step swaps the cones in, sweeps the dead gates (787 cells,
released repair and hold buffers among them), places the new cells through
the strip's legalization step with every start cell locked, repairs slew on
the new nets (158 buffers), routes globally in incremental mode, destroys the
wires of the 1,351 touched nets and of 1,513 nets with a pin beside a new
cell, and routes them in detail::

    eco1: 210 endpoints changed, 758 cells in their new cones
    eco1: 787 dead cells removed
    eco1: repaired: changed endpoints, worst setup at SS 152.6 ps, worst hold at FF 23.2 ps
    eco1: 916 cells new, resized or moved; 1351 nets touched, 1513 beside a changed cell; 2864 nets to route, 18308 kept
    eco1: 0 router violations; the router changed the wires of 104 of 18308 kept nets

The detailed router also rewrote the wires of 27 clock nets that were kept,
among them the clock roots, the gap taps and ``clk_trunk_3_out``, whose
capacitance went from 24 to 32 fF. That moved the clock arrival in the west
column by about 12 ps, and FF hold at three memory stream inputs fell to
-1.7 ps. The second step reads the first step's extracted parasitics and
mends only what broke: four hold buffers at those three endpoints, put in
one at a time with ``insert_buffer`` (``repair_hold_pin`` crashed there),
and a BUFx4f at the driver of each of three nets over the slew limit::

    eco1_hold: 3 endpoints below the released worst hold at FF, 2.9 ps
    eco1_hold: 3 nets break the slew, capacitance or fanout limits: net814 eco1_u_west_u_bridge__313_ net404
    eco1_hold: 7 cells new, resized or moved; 13 nets touched, 56 beside a changed cell; 69 nets to route, 21101 kept
    eco1_hold: 0 router violations; the router changed the wires of 28 of 21101 kept nets

Nothing is resized or moved, so the frozen placement item sees only the
removed cells.

Sign-off
--------

``signoff run signoff/strip_eco1.toml`` gave SIGNOFF PASS, 30 passed::

    slack setup/func/SS pass 0.025178 ns (at least 0), east_rx0_valid to u_pe7/in1_valid
    slack hold/func/FF pass 0.002053 ns (at least 0), mem_rx1_data[12] to u_west/u_rx1/entry0[12]$_DFFE_PP_/D
    slack hold/func/TT pass 0.011806 ns; hold/func/SS pass 0.016277 ns
    clocks port_skew/func/SS/clk pass 0.047449 ns (at most 0.0625); slew/func/TT pass 42.011 ps (at most 60)
    electrical slew/func/SS pass 0 pins over; worst eco1_u_west_u_bridge__571_/A 0.3127 ns (at most 0.32)
    ir drop/VDD pass 1.3994 % (at most 1.9); drop/VSS pass 1.4809 %
    frozen: ports, pins, pin_order, outline, clock_tree, placement 0 changes; listed 0 names that match no change
    frozen note: placement: frozen.except allows 787 changes
    equiv 6 of 6; rtl 6 of 6; gatesim 24 of 24; crossings 19 of 19; lvs 7 of 7; drc 3 of 3 (213 of 1065 windows)
    mutants all 30 of 30, control 19 of 20 (survivor 101, count_two in u_pe7.u_out0, as in the release)
    goals cells_added 923 (at most 1000), cells_removed 787 (at most 900), nets_rerouted 3498
    SIGNOFF PASS strip_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The run was made with ``--record``, which wrote the configuration's 17
figures into runs/signoff.csv. The release bars on the same build
(``signoff run -j 8 signoff/strip_eco1.toml --release``, 07:33 to 07:57)
gave SIGNOFF PASS, 31 passed, with record 19 of 19 against those rows. Coverage of the patched RTL is 98.7% of lines
and 94.8% of branches, and every changed line is covered.

=========================  ============  ============  ============================
Figure                     Release 1.1   ECO 1         Note
=========================  ============  ============  ============================
Setup, SS                  +30.0 ps      +25.2 ps      east_rx0_valid, both
Hold, FF                   +2.7 ps       +2.1 ps       mem_rx0_data[65], then mem_rx1_data[12]
Hold, TT                   +11.9 ps      +11.8 ps
Hold, SS                   +16.5 ps      +16.3 ps
Port skew, clk             42.1 ps       47.4 ps       limit 62.5 ps
Clock-pin slew, TT         42.0 ps       42.0 ps
IR drop VDD / VSS          1.40 / 1.44%  1.40 / 1.48%  limit 1.9%
Power, workload            158.17 mW     158.22 mW
Placed cells (top)         17,838        17,974        sign-off figure placed_cells
Cell area, top             2,608.2 um2   2,617.5 um2
Wire length, top           228,584 um    242,475 um
Synthesized cells          11,203        11,207
=========================  ============  ============  ============================

The release column is closing run 2's. The wire length grew by 6%, more than
the 923 new cells explain. Most of the 2,864 nets re-routed in the first step
were nets whose wires were destroyed only because a pin lies beside a new
cell, and they were routed again from their global routes. This was not
looked into further.

The ECO's own targets
---------------------

The goals bound the size of the ECO, so that a rebuild that adds, removes or
re-routes much more than this build shows up as a failure. Each is set about
15% above this build, rounded: cells added at most 1,000 (the 758 cells of
the new cones with their 158 slew and 7 hold buffers, 923 here), cells
removed at most 900 (787 here), and nets re-routed at most 4,000. The last
was first set at 3,500, and sign-off counted 3,498, since it also counts
kept nets whose wires the router changed (104 and 28 here), so it was raised
to 4,000 after this run.

Our own checks
--------------

On the ECO's final netlist and GDS, with the PE of closing run 2:

======================================  ==========================================================
Check                                   Result
======================================  ==========================================================
Scan shift, strip                       PASS, 4 chains of 8,460, 8,457, 8,446 and 8,441 flops, as in
                                        release 1.1, 9,417 shift cycles
MBIST over the TAP and AHB (netlists)   PASS, 32 macros from starts 1, 2, 3 and ones, done 2,784
                                        core cycles after the request; 58 AHB polls, busy from
                                        cycle 52, done at 2,674; both words equal to the TAP's status
Control outputs after reset             PASS, 31 outputs known after every reset, on the patched
                                        RTL and on the ECO's netlist with the PE netlist
Cells and SLVT share                    PASS, strip 17,974 cells with no SLVT; PE as released
Well taps                               PASS, 4,526 of 4,526 wells of the strip's GDS tapped
GDS hierarchy                           PASS, the PE placed 8 times as an instance of its own cell;
                                        no cell below it holds a shape twice
IR at the hierarchy                     PASS, 1.82% VDD and 1.88% VSS, 2.28% and 2.34% at 1.25
                                        times the workload's power, against 3%
Router markers                          147 on the ECO's final database (100 in release 1.1),
                                        49 of them at a cell that the ECO added, none at a PE pin
======================================  ==========================================================

Of the 147 router markers, 88 lie in a window of the sign-off DRC run. Near
42 of those lie only deck markers of rules that stock blocks break too, which
sign-off does not judge, and near 46 none at all. The judged deck rules pass.

Flat timing
-----------

``make eco1-flat-timing``, every PE copy on its own netlist and parasitics,
with the ECO's sign-off netlist and parasitics at the top
(build/flat_eco1/summary.txt, func; the other modes read the same)::

    mode     corner check           all    registers  pe-internal  pe-boundary
    func     SS     setup         +25.7       +111.3
    func     SS     hold          +16.1        +16.1        +16.1        +19.2
    func     FF     hold           +1.7         +3.0         +3.0         +3.7
    shift    SS     setup        +810.5      +4283.3
    flat_summary: PASS, 40 figures from 4 modes

The worst FF hold of all paths is the port path that sign-off also finds
worst, ``mem_rx1_data[12]`` into ``u_west/u_rx1``, at +1.7 ps, 0.4 ps below
sign-off's +2.1 ps. Across a PE boundary FF hold fell from +9.1 ps in release
1.1 to +3.7 ps, from ``u_pe0/u_out0`` into ``u_west/u_tx0``, since the west
column's clock moved with the trunk's wires. Inside the PEs nothing changed.

A second build of the whole chain by make in a folder of its own, from the
patched copy to the GDS and the check of the except list (``make eco1-gds
eco1-except-check ECO1_BUILD=build/strip_eco1_make ECO1_THREADS=3``, 88 min
beside the other runs), gave the same lists of added, removed and re-routed
cells and nets in both steps, and a final netlist and parasitics equal to
this build's, with three threads where this build had four. The route does
not depend on the thread count here, and the default is now eight threads.

What was not run
----------------

This build is not the closing run: the PE and the released strip were not
rebuilt, and our own checks on the released strip were not repeated. Its
first step ran with a copy of eco/eco1/stage.tcl from before the frozen
check's names were written in the check's own form (the list was converted
by the same mapping). The make build above, with the committed scripts, gave
the same final netlist and parasitics, so the figures stand for them.
