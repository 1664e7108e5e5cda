Closing run 3: both levels and ECO 1 from a clean clone
=======================================================

This run builds the PE and the strip from RTL to GDS in a fresh clone with an
empty build folder, lays ECO 1 into a copy of the strip's final database,
signs off pe, strip and strip_eco1, and runs our own checks and flat timing
on the ECO'd strip and on the released one. It is the run that release 1.2
(runs/release_1_2.rst), the README's table of targets and doc/integration.rst
quote. ECO 1 itself is described in runs/strip_eco1.rst, the record of its
development build.

=================  ==========================================================
Commit             1fcf74e
Command            ``make -j2 signoff SIGNOFF_FLAGS="-j 7"`` (NUM_CORES = 8,
                   STRIP_THREADS = 4, ECO1_THREADS = 8), in a fresh clone of
                   the repository with build/ a new, empty folder
Started            2026-12-23 08:45:22
PE verdict         09:37:56 (53 min; GDS 09:24)
Strip              GDS 10:44:44; verdict 11:09:11 (sign-off 24 min)
ECO 1              patched copy and resynthesis 10:44:45 to 10:45:04,
                   cones 10:45:14, first step to 11:01:18 (16.1 min),
                   extraction 15 s, hold step to 11:15:01 (13.5 min), finish
                   11:16:33, GDS 11:17:14; beside the strip's sign-off
ECO 1 verdict      11:38:46 (sign-off 21 min)
Own checks, flat   ECO'd strip 11:38:46 to 12:11:47 (flat timing ended
                   12:07); released strip from 12:11:48
Ended              2026-12-23 12:57:03 (exit 0; 4 hours 11 minutes 40 seconds, peak
                   resident memory 13.9 GB)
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

The released strip::

    slack setup/func/SS pass 0.03004 ns (at least 0), east_rx0_valid to u_pe7/in1_valid
    slack hold/func/FF pass 0.002735 ns (at least 0), mem_rx0_data[65] to u_west/u_rx0/entry1[65]$_DFFE_PP_/D
    slack hold/func/TT pass 0.011855 ns; hold/func/SS pass 0.016538 ns
    clocks slew/func/TT pass 42.011 ps (at most 60); port_skew/func/SS/clk pass 0.042123 ns (at most 0.0625)
    ir drop/VDD pass 1.3994 % (at most 1.9); drop/VSS pass 1.442 %
    PASS  record       19 of 19 items passed
    SIGNOFF PASS strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ECO'd strip::

    slack setup/func/SS pass 0.025178 ns (at least 0), east_rx0_valid to u_pe7/in1_valid
    slack hold/func/FF pass 0.002053 ns (at least 0), mem_rx1_data[12] to u_west/u_rx1/entry0[12]$_DFFE_PP_/D
    slack hold/func/TT pass 0.011806 ns; hold/func/SS pass 0.016277 ns
    clocks slew/func/TT pass 42.011 ps (at most 60); port_skew/func/SS/clk pass 0.047449 ns (at most 0.0625)
    electrical slew/func/SS pass 0 pins over; worst eco1_u_west_u_bridge__571_/A 0.3127 ns (at most 0.32)
    ir drop/VDD pass 1.3994 % (at most 1.9); drop/VSS pass 1.4809 %
    frozen ports, pins, pin_order, outline, clock_tree, placement pass 0 changes; listed pass 0 frozen.except names that match no change
    frozen note: placement: frozen.except allows 787 changes
    goals cells_added 923 (at most 1000); cells_removed 787 (at most 900); nets_rerouted 3498 (at most 4000)
    equiv 6 of 6; rtl 6 of 6 on the patched RTL; gatesim 24 of 24, mbist_fault=u_macro,20,5 among them
    mutants all 30 of 30; control 19 of 20 (survivor 101, count_two in u_pe7.u_out0, as in the release)
    coverage lines 98.667 % (592 of 600); branches 94.752 % (325 of 343)
    PASS  record       19 of 19 items passed
    SIGNOFF PASS strip_eco1: 31 passed; not applicable: antenna, rebuilt, faults

All three give SIGNOFF PASS in the same ``make signoff``, with
signoff/pending empty. The record check passed at every level against the
rows committed before the run (runs/signoff.csv), so nothing was recorded
after it. Setup and hold pass in every mode at every corner. strip_eco1 has
one item more than in its development build, where it ran with
``--record`` and its record check did not apply.

The PE, the released strip and the ECO'd strip give the figures of closing
run 2 and of the ECO's development build to the last digit. The final
netlists of all three equal those builds' byte for byte, and their
parasitics (final.spef) differ only in the ``*DATE`` line. Each report that the
ECO's two steps and its finish write (29 files in build/strip_eco1/reports)
equals the development build's, with eight threads here and four there.

The ECO's log
-------------

``eco/eco1/stage.tcl``::

    eco1: 210 endpoints changed, 758 cells in their new cones
    eco1: 787 dead cells removed
    eco1: placed: changed endpoints, worst setup at SS 130.1 ps, worst hold at FF 23.2 ps
    eco1: slew, capacitance and fanout repaired on 1181 new and changed nets
    eco1: hold repaired at 0 changed endpoints; 1 have no hold check: {u_west/u_ahb/u_ack_sync/first_stage$_DFF_P_/D}
    eco1: repaired: changed endpoints, worst setup at SS 152.6 ps, worst hold at FF 23.2 ps
    eco1: 916 cells new, resized or moved; 1351 nets touched, 1513 beside a changed cell; 2864 nets to route, 18308 kept
    eco1: 0 router violations; the router changed the wires of 104 of 18308 kept nets

``eco/eco1/stage_hold.tcl``::

    eco1_hold: 3 endpoints below the released worst hold at FF, 2.9 ps
    eco1_hold: 3 nets break the slew, capacitance or fanout limits: net814 eco1_u_west_u_bridge__313_ net404
    eco1_hold: 7 cells new, resized or moved; 13 nets touched, 56 beside a changed cell; 69 nets to route, 21101 kept
    eco1_hold: 0 router violations; the router changed the wires of 28 of 21101 kept nets

The endpoint without a hold check is the first stage of the AHB acknowledge
synchronizer, whose input comes from another clock. The three hold misses
of the second step are the memory stream inputs that the router's rewrite of
kept clock wires slowed (runs/strip_eco1.rst).

.. image:: strip_eco1.png
   :width: 200

``runs/strip_eco1.png`` (``make eco1-image``, from this run's final database)
shows the west end of the strip with the 923 cells that the ECO added in
green: in the west column, where the bridge, the MBIST controller and the TAP
lie, and along the north channel above ``u_pe0``.

Before and after
----------------

The ECO'd strip against the released strip, both from this run (the released
column equals runs/signoff_2.rst):

==================================  ========================  ==========================
Figure                              released strip            ECO'd strip
==================================  ========================  ==========================
Verdict                             PASS, 30 passed           PASS, 31 passed
Cells added / removed (sign-off)    -                         923 / 787
Cells resized / moved (sign-off)    -                         0 / 0
Nets re-routed (sign-off)           -                         3,498 (2,864 and 69 by the
                                                              ECO's two steps, and kept
                                                              nets whose wires changed)
Frozen items                        not applicable            7 of 7 pass; 787 removed
                                                              cells listed under except
Setup, SS                           +30.0 ps                  +25.2 ps
Hold, FF                            +2.7 ps                   +2.1 ps
Hold, TT                            +11.9 ps                  +11.8 ps
Hold, SS                            +16.5 ps                  +16.3 ps
Port registers, clk, SS             42.1 ps                   47.4 ps (limit 62.5)
Clock-pin slew, TT                  42.0 ps                   42.0 ps
Worst data slew, SS                 298 ps                    312.7 ps (limit 320)
IR drop, VDD / VSS                  1.40% / 1.44%             1.40% / 1.48%
IR at the hierarchy, 1.25 x power   2.28% / 2.30%             2.28% / 2.34%
Power, workload                     158.17 mW                 158.22 mW
Placed cells, top                   17,838                    17,974
Cell area, top                      2,608.2 um2               2,617.5 um2
Wire length, top                    228,628 um                242,475 um
Router markers, final database      100                       147 (49 at an ECO cell)
Flat hold, FF                       +2.4 ps                   +1.7 ps
Flat hold, FF, PE boundary          +9.1 ps                   +3.7 ps
Flat setup, SS                      +30.5 ps                  +25.7 ps
==================================  ========================  ==========================

Our own checks
--------------

On the final netlists, GDS and sign-off reports of this run
(``make eco1-own-checks`` into build/checks_eco1, and ``make own-checks``
into build/checks):

==============================  ==========================================  ==========================================
Check                           ECO'd strip                                 released strip
==============================  ==========================================  ==========================================
Scan shift, PE                  (PE as released)                            PASS, 8 chains of 466 to 467 flops
Scan shift, strip               PASS, 4 chains of 8,460, 8,457, 8,446 and   PASS, the same 4 chains
                                8,441 flops, 9,417 shift cycles
MBIST on the netlists           PASS over the TAP and AHB, 32 macros in     PASS over the TAP, 2,784 cycles
                                2,784 core cycles from starts 1, 2, 3 and
                                ones; 58 AHB polls, busy from cycle 52,
                                done at 2,674; MBIST_FAIL equal to the
                                TAP's status
Control outputs after reset     PASS, 31 outputs, patched RTL and the       PASS, 31 outputs
                                ECO's netlist with the PE netlist
Cells and SLVT share            PASS, 17,974 cells, no SLVT                 PASS, 17,838 cells, no SLVT
Well taps                       PASS, 4,526 of 4,526 wells tapped           PASS, 4,526 of 4,526; PE 292
GDS hierarchy                   PASS, the PE placed 8 times as an           PASS
                                instance of its own cell
IR at the hierarchy             PASS, 2.28% VDD and 2.34% VSS at 1.25       PASS, 2.28% VDD and 2.30% VSS
                                times the workload's power, against 3%
Router markers                  147, 88 in a sign-off DRC window            100
==============================  ==========================================  ==========================================

Of the ECO'd strip's 147 router markers, 74 lie in channels, 49 at a cell
that the ECO added, 15 at a PE edge and 9 on clock wires; none is at a PE
pin. Of the 88 in a sign-off DRC window, 46 have no deck marker within
0.2 um, and the rest only deck markers of rules that sign-off does not fail
on (M4.S.5, M5.S.5, M1.S.2 and the AUX via rules). By rule, 93 are of the
LEF58 end-of-line keep-out rule.

Flat timing
-----------

``scripts/flat_timing.tcl``, every PE copy on its own netlist and parasitics,
with the ECO's sign-off netlist and parasitics at the top
(build/flat_eco1/summary.txt)::

    mode     corner check           all    registers  pe-internal  pe-boundary
    func     SS     setup         +25.7       +111.3
    func     SS     hold          +16.1        +16.1        +16.1        +19.2
    func     FF     hold           +1.7         +3.0         +3.0         +3.7
    shift    SS     setup        +810.5      +4283.3
    flat_summary: PASS, 40 figures from 4 modes

SS hold, and FF hold, in shift, capture and mbist are those of func, and
setup in capture and mbist too. The worst FF hold of all paths is
``mem_rx1_data[12]`` into ``u_west/u_rx1`` at +1.7 ps, the port path that
sign-off finds worst at +2.1 ps. Across a PE boundary FF hold is +3.7 ps,
from ``u_pe0/u_out0`` into ``u_west/u_tx0/skid_data[21]``.

On the released strip (build/flat/summary.txt), a file equal to closing run
2's::

    mode     corner check           all    registers  pe-internal  pe-boundary
    func     SS     setup         +30.5       +111.3
    func     SS     hold          +16.1        +16.1        +16.1        +19.5
    func     FF     hold           +2.4         +3.0         +3.0         +9.1
    shift    SS     setup        +809.2      +4300.6
    flat_summary: PASS, 40 figures from 4 modes

Figures for the integration notes
---------------------------------

After the ECO'd strip's sign-off, in the same clone, two scripts of our own
read its results for doc/integration.rst. ``scripts/port_slack_table.py
build/signoff/strip_eco1/timing`` (func mode; setup at SS, hold at FF, in
ps)::

    Ports                           Clock    Setup in   Setup out     Hold in    Hold out
    ``mem_*``                       clk        +225.4      +399.7        +2.1       +88.1
    ``south_*``                     clk         +90.5      +335.0        +5.9       +10.1
    ``east_*``                      clk         +25.2      +424.6       +41.0        +8.7
    ``ahb_*``                       hclk     +1,163.2    +1,227.7        +9.9       +57.2
    ``tms``, ``tdi``, ``tdo``       tck      +9,603.8    +9,712.4       +25.7      +106.5
    ``scan_*``, ``test_mode``       clk        +296.4      +319.4        +3.2       +70.3
    port_slack_table: PASS

With ``--mode shift`` the smallest hold figures are ``mem_rx1_data[12]``
(+2.1 ps), ``scan_in[3]`` into ``u_west/u_rx1/credits[1]`` (+3.2 ps) and
``south_tx1_credit`` (+5.9 ps). ``scripts/shift_crossings.tcl`` at SS and at
FF, on the sign-off netlists and parasitics of the PE and the ECO'd strip in
shift mode::

    crossing shift SS setup clk-to-hclk 4283.3 scan_lockup_33/Q u_west/u_ahb/hold_wdata[9]$_DFFE_PP_/SI
    crossing shift SS setup clk-to-tck 9303.7 u_west/u_mbist/busy_q$_SDFFE_PN0P_/QN u_west/u_tap/status_bit[0].u_sync/first_stage$_DFF_P_/D
    crossing shift SS setup hclk-to-clk 9334.7 u_west/u_ahb/hold_addr[0]$_DFFE_PP_/QN u_west/u_bridge/rdata_q[25]$_SDFFE_PP0P_/D
    crossing shift SS setup hclk-to-tck 4741.2 scan_lockup_34/Q u_west/u_tap/dr_shift[23]$_DFFE_PP_/SI
    crossing shift SS setup tck-to-clk 4979.5 scan_lockup_2/Q u_pe0/u_config.wdata_a[7]$_DFFE_PP_/SI
    crossing shift SS setup tck-to-hclk none
    crossing shift FF hold scan_en-to-hclk 278.8 scan_en u_west/u_ahb/addr_q[12]$_DFFE_PP_/SE
    crossing shift FF hold scan_en-to-tck 246.8 scan_en u_west/u_tap_reset/second_stage$_DFF_PN0_/D

The clock insertion table of doc/integration.rst takes the mean arrival and
the worst port register of each clock and corner from strip_eco1's
``port_skew/func`` items (``clk`` 504.4, 384.1 and 315.3 ps at SS, TT and FF,
against 499.9, 380.5 and 312.1 ps on the released strip), and the power
table from its figures (158.22 mW, of which 150.18 mW in the PEs and 3.47 mW
in the clock group).

Release bars and views
----------------------

Beside the own checks, in the same clone and on the same databases:

- ``make release-check-eco1 SIGNOFF_FLAGS="-j 7"`` (11:38:35 to 12:10:42)
  gave SIGNOFF PASS for pe (29 passed) and strip_eco1 (31 passed), each
  report with ``"release": true`` and no check unrun (runs/release_1_2.rst).
- ``make eco1-views HANDOFF_RUN=signoff_3`` (12:01:24 to 12:13:37) wrote the
  hand-off views of the PE and the ECO'd strip into build/handoff_eco1.

Not checked
-----------

- The MBIST and scan simulations run without cell delays.
- Figures through an SRAM rest on its typical-only view with a 10% derate.
- Flat timing and the shift crossings of this run derated the SRAM macros
  by the strip's 5% only. runs/flat_derate_1.rst repeats them with the
  PE's 10% on rebuilt databases, with the same figures.
- Sign-off's DRC ran its deck on 213 of the ECO'd strip's 1,065 windows
  (5 of them hold no M2 to M6 shape); the rest of the die is judged by the
  router and by the marker listing above, whose markers were not all looked
  up in a deck.
- A second MBIST request while a test runs is not tested.
