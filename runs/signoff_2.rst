Closing run 2: both levels from a clean clone, one tap master
============================================================

This run builds the PE and the strip from RTL to GDS in a fresh clone with an
empty build folder, signs off both levels, and runs our own checks and flat
timing on the final netlists and parasitics. Against closing run 1
(runs/signoff_1.rst) the flow takes one well-tap master at both levels,
streams the strip's GDS with ``scripts/stream_gds.py``, extracts the routed
strip in a stage of its own ahead of the ECO, and runs our own checks and
flat timing side by side. It is the run that the README's table of targets
and doc/integration.rst quote.

=================  ==========================================================
Commit             60616a7
Command            ``make signoff`` (SIGNOFF_FLAGS = -j 8, NUM_CORES = 8,
                   STRIP_THREADS = 4), in a fresh clone of the repository
                   with build/ a new, empty folder
Started            2026-12-22 21:23:12
PE verdict         22:26 (1 h 03 min; detailed route ended 22:06)
Strip verdict      23:59 (2 h 36 min; route 23:04, ECO 23:33, GDS 23:36,
                   sign-off 23 min)
Ended              2026-12-23 00:53:18 (exit 0; 3 hours 30 minutes)
=================  ==========================================================

Verdicts
--------

The PE::

    slack setup/func/SS pass 0.011197 ns (at least 0), in1_valid to u_scheduler.g_row[15].g_used.in_fail_idle_q[1]$_DFF_P_/D
    slack hold/func/FF pass 0.000319 ns (at least 0), u_in3.entry0[8]$_DFF_P_/QN to u_in3.credit_q$_SDFF_PN0_/SI
    slack hold/func/TT pass 0.005563 ns; hold/func/SS pass 0.008929 ns
    clocks slew/func/TT pass 46.377 ps (at most 60); port_skew/func/SS/clk pass 0.024034 ns (at most 0.0625)
    ir drop/VDD pass 0.42171 % (at most 0.5); drop/VSS pass 0.39414 %
    lvs wells pass 0 n-wells reach no tap (fill every row)
    PASS  record       18 of 18 items passed
    SIGNOFF PASS pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The PE's figures equal those of closing run 1 to the last digit, as the
record check shows.

The strip::

    slack setup/func/SS pass 0.03004 ns (at least 0), east_rx0_valid to u_pe7/in1_valid
    slack hold/func/FF pass 0.002735 ns (at least 0), mem_rx0_data[65] to u_west/u_rx0/entry1[65]$_DFFE_PP_/D
    slack hold/func/TT pass 0.011855 ns (at least 0), u_pe1/scan_out[0] to scan_lockup_5/D
    slack hold/func/SS pass 0.016538 ns (at least 0), u_pe4/out3_data[29] to u_gap4/u_south_tx/data_q[29]$_DFF_P_/D
    clocks slew/func/TT pass 42.011 ps (at most 60), u_north7/rdata_q[7]$_DFF_P_/CLK; 0 of 4080 pins over
    clocks port_skew/func/SS/clk pass 0.042123 ns (at most 0.0625), u_east/u_tx0/credit_q$_SDFF_PN0_/CLK at 0.4578, mean 0.4999
    electrical slew/func/SS pass 0 pins over; worst u_north1/wdata_q[5]$_DFF_P_/D 0.298 ns (at most 0.32)
    ir drop/VDD pass 1.3994 % (at most 1.9); drop/VSS pass 1.442 %
    lvs wells pass 0 n-wells reach no tap (fill every row)
    PASS  drc          3 of 3 items passed, 1330 s
    PASS  record       19 of 19 items passed
    figures: ... synth_cells=11203 die_area_um2=1.0063e+05 cell_area_um2=2608.2 wire_length_um=2.2863e+05
             power_mw=158.17 period_ns=1.25 setup_slack_ns=0.03004 hold_slack_ns=0.002735 ...
    SIGNOFF PASS strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels give SIGNOFF PASS in the same ``make signoff``, with
signoff/pending empty. The record check passed 19 of 19 in this run itself,
against the figures recorded before it (runs/signoff.csv), so no figure was
recorded after the run. Setup and hold pass in every mode at every corner at
both levels.

Our own checks
--------------

On the final netlists, GDS and sign-off reports of this run, in the order
that ``make own-checks`` runs them:

==============================  ===============================================================
Check                           Result
==============================  ===============================================================
Scan shift, PE                  PASS, 8 chains of 467, 467, 466, 466, 467, 467, 466, 466 flops
MBIST, PE netlist               PASS, 32 macros in 2,784 core cycles from starts 1, 2, 3 and ones
Control outputs after reset     PASS, 31 outputs known after every reset (RTL and PE netlist)
MBIST, strip and PE netlists    PASS, 32 macros in 2,784 core cycles from four start states
Scan shift, strip               PASS, 4 chains of 8,460, 8,457, 8,446 and 8,441 flops
                                (0.12% from their mean), 9,417 shift cycles
Cells and SLVT share            PASS, PE 26,064 cells with 18.9% SLVT; strip 17,838 cells with no SLVT
Well taps                       PASS, 4,526 of 4,526 wells of the strip's GDS and 292 of 292 of the PE's tapped
GDS hierarchy                   PASS, the PE placed 8 times as an instance of its own cell, at the
                                DEF's locations; no cell below it holds a shape twice
IR at the hierarchy             PASS, 1.82% VDD and 1.84% VSS, 2.28% and 2.30% at 1.25 times
                                the workload's power, against 3%
Router markers                  100 on the strip's final database, listed below
==============================  ===============================================================

``check_gds_hierarchy`` on the strip's GDS::

    check_gds_hierarchy: pe holds 471187 instances and 292604 shapes on 13 layers, as build/pe/final.gds
    check_gds_hierarchy: 163 cells below pe (13 via cells, 148 library cells, empty: fakeram_256x64, fakeram_32x46), 0 missing, 0 added
    check_gds_hierarchy: no cell below pe holds a shape twice
    check_gds_hierarchy: PASS pe is placed 8 times as an instance of its own GDS cell

``make signoff`` ran these checks and flat timing side by side from 23:59
and ended with exit 0 at 00:53:18, after 3 hours 30 minutes in all. The
eight flat timing runs took 36 minutes; our own checks took 54, of which the
strip's scan shift simulation took 25 and its MBIST simulation from four
start states 15.

Flat timing
-----------

``scripts/flat_timing.tcl``, every PE copy on its own netlist and
parasitics, port budgets from the strip's own register mean (build/flat/summary.txt)::

    mode     corner check           all    registers  pe-internal  pe-boundary
    func     SS     setup         +30.5       +111.3
    func     SS     hold          +16.1        +16.1        +16.1        +19.5
    func     FF     hold           +2.4         +3.0         +3.0         +9.1
    shift    SS     setup        +809.2      +4300.6
    shift    FF     hold           +2.4         +3.0         +3.0         +9.1
    capture  SS     setup         +30.5       +111.3
    capture  FF     hold           +2.4         +3.0         +3.0         +9.1
    mbist    SS     setup         +30.5       +111.3
    mbist    FF     hold           +2.4         +3.0         +3.0         +9.1
    flat_summary: PASS, 40 figures from 4 modes

(SS hold in shift, capture and mbist is that of func, +16.1 ps.) The worst
FF hold of all paths is the port path that sign-off also finds worst,
``mem_rx0_data[65]`` into ``u_west/u_rx0/entry1[65]``, at +2.4 ps, 0.3 ps
below sign-off's +2.7 ps. The worst PE-internal hold, +3.0 ps at FF, runs
from an MBIST collar's address register into its SRAM in ``u_pe0``, as in
closing run 1; the PE's own sign-off reads +0.3 ps on another path. Across a
PE boundary flat timing gives +19.5 ps at SS and +9.1 ps at FF, from
``u_pe4`` into ``u_gap4/u_south_tx``, where sign-off reads +16.5 ps at SS
through the PE's view.

Figures for the integration notes
---------------------------------

After the run, in the same clone, two scripts of our own read its results
for doc/integration.rst. ``scripts/port_slack_table.py
build/signoff/strip/timing`` (func mode; setup at SS, hold at FF, in ps)::

    Ports                           Clock    Setup in   Setup out     Hold in    Hold out
    ``mem_*``                       clk        +214.6      +421.2        +2.7       +79.9
    ``south_*``                     clk         +95.4      +330.2        +3.0       +12.8
    ``east_*``                      clk         +30.0      +418.9       +37.4       +12.2
    ``ahb_*``                       hclk     +1,163.2    +1,228.1       +10.5       +58.6
    ``tms``, ``tdi``, ``tdo``       tck      +9,617.2    +9,699.6       +25.6       +97.9
    ``scan_*``, ``test_mode``       clk        +285.6      +322.4       +13.6       +70.9
    port_slack_table: PASS

``scripts/shift_crossings.tcl`` at SS and at FF, on the sign-off netlists
and parasitics of both levels in shift mode::

    crossing shift SS setup clk-to-hclk 4300.6 scan_lockup_33/Q u_west/u_ahb/hold_wdata[9]$_DFFE_PP_/SI
    crossing shift SS setup clk-to-tck 9389.4 u_west/u_mbist/fail_q[30]$_SDFFE_PN0P_/QN u_west/u_tap/status_bit[33].u_sync/first_stage$_DFF_P_/D
    crossing shift SS setup hclk-to-clk 10110.9 u_west/u_ahb/hold_wdata[24]$_DFFE_PP_/QN u_west/u_bridge/wdata_q[24]$_DFFE_PP_/D
    crossing shift SS setup hclk-to-tck 4736.8 scan_lockup_100/Q u_west/u_tap/ir[3]$_DFFE_PN0P_/D
    crossing shift SS setup tck-to-clk 4998.5 scan_lockup_2/Q u_pe0/u_config.wdata_a[7]$_DFFE_PP_/SI
    crossing shift SS setup tck-to-hclk none
    crossing shift FF hold scan_en-to-hclk 276.7 scan_en u_west/u_ahb/addr_q[12]$_DFFE_PP_/SE
    crossing shift FF hold scan_en-to-tck 249.1 scan_en u_west/u_tap_reset/second_stage$_DFF_PN0_/D

The clock insertion table of doc/integration.rst (Clocks) takes the mean
arrival and the worst port register of each clock and corner from the strip
sign-off's ``port_skew/func`` items, and the power table from its power
check and ``build/signoff/strip/power/instances.tsv`` (top level 8.0 mW, of
which 3.5 mW in the 629 instances that its clock report groups as clock).

Router markers
--------------

``make drc-markers`` (in ``make own-checks``) read the strip's
``final.odb`` back and ran ``drt::check_drc``::

    100 markers in build/checks/markers/strip_final.tsv
    by rule and layer:
          37  Lef58EolKeepOut on M3
          21  Lef58EolKeepOut on M2
           9  Corner Spacing on M3
           8  Metal Spacing on M3
          ... (10 more lines)
    by place:
          45  channel
          26  eco_cell
          16  pe_edge
          13  clock
    sign-off DRC: 207 windows, 198940 deck markers (any rule); 59 of 100 router markers lie in a window
    deck markers within 0.2 um of those router markers:
          34  none
           6  M4.S.5, M5.S.5, V5.M6.AUX.2
          ... (8 more lines, each of M1.S.2, M4.S.5, M5.S.5 and the AUX via rules)

By rule, 63 are of the LEF58 end-of-line keep-out rule, 14 Metal Spacing, 12
Corner Spacing, 6 Min Width and 5 LEF58 spacing end-of-line. Sign-off's DRC
passes on every window, so the deck markers near 25 of the router's are of
rules that it does not fail on. None lies
at a PE pin. The same script, run by hand on this run's ``route.odb`` of the
strip and ``final.odb`` of the PE, gave 120 and 359 markers, the counts of
runs/strip_taps_1.rst.

Same-session trial (design review I7). ``flow/pe/trial_route_markers.tcl``
routed this run's PE global-route database (``build/pe/grt.odb``) in one
OpenROAD session on six threads and ran ``drt::check_drc`` in that session,
before writing the database::

    [INFO DRT-0199]   Number of violations = 0.
    trial: router's own count 0
    trial: drt::check_drc in the same session 358

By rule: 242 Lef58EolKeepOut, 59 Metal Spacing, 27 Corner Spacing, 22
Lef58SpacingEndOfLine and 8 Min Width. ``scripts/drc_markers.tcl`` on the
written database, read back in a new session, wrote a report byte for byte
equal to the same-session one (358; the flow's route, on eight threads,
gives 359). The trial ran twice, the second time with the script as
committed, and both gave the same report. So reading the database
back adds no marker. The markers lie between the router's own final count
and its full check of the same wires: 324 of the 358 name one net as their
only source, and their boxes are at most 34 nm across (median 18 nm). Which of the router's
internal objects make them was not traced. The strip's markers were not
tried in one session, since its route takes half an hour more.

Before and after
----------------

The figures of this run against those of closing run 1:

==================================  ========================  ==========================
Figure                              closing run 1             this run
==================================  ========================  ==========================
Strip verdict                       OPEN: lvs (tool)          PASS
PE verdict                          PASS                      PASS, same figures
Well-tap master, PE / strip         L / R                     L / L
Wells without a tap (sign-off)      2,336                     0
Setup, worst (SS)                   +29.9 ps                  +30.0 ps
Hold, worst at FF                   +3.5 ps                   +2.7 ps
Hold, worst at TT                   +11.7 ps                  +11.9 ps
Hold, worst at SS                   +16.9 ps                  +16.5 ps
Clock-pin slew, TT                  42.0 ps                   42.0 ps
Port registers, clk, SS             42.2 ps                   42.1 ps
IR drop, VDD / VSS                  1.40% / 1.44%             1.40% / 1.44%
Power, workload                     158.2 mW                  158.2 mW
Top cell area, final                2,608.2 um2               2,608.2 um2
Placed top cells, final             17,838                    17,838
Hold buffers, clock tree stage      2,883                     2,883
Hold buffers, route stage           4                         4
Hold buffers, ECO                   1,152                     1,152
Slew buffers, ECO                   54                        54
Cells new, resized or moved, ECO    not recorded              1,233
Nets re-routed by the ECO           every signal and clock    every signal and clock net
                                    net                       (21,055), 0 kept
ECO detailed route                  3,710, 540, 296, 1, 1, 0  3,754, 575, 221, 2, 0
                                    violations, 25:29         violations, 26:19
ECO setup / FF hold, flow's own     +31.3 / +4.5 ps           +31.1 / +2.9 ps
Router markers, route.odb           120 (trial)               120
Router markers, final.odb           97 (eco.odb, trial)       100
Library cells with doubled shapes   98                        0 (4 vias of the strip
in the strip's GDS                                            renamed)
Flat hold, SS / FF                  +16.1 / +3.0 ps           +16.1 / +2.4 ps
Flat setup, SS                      +30.3 ps                  +30.5 ps
Wall time to the strip's verdict    2 h 32 min                2 h 36 min
==================================  ========================  ==========================

The strip's worst hold at FF moved from the south link's credit input into
``u_gap2`` (+3.5 ps) to the memory stream input ``mem_rx0_data[65]`` into
``u_west/u_rx0`` (+2.7 ps). The strip's rows now carry the PE's tap master,
which moves no cell, and the placement and clock tree give the same hold and
slew buffer counts as closing run 1; the wires differ, since the strip's
floorplan, parasitics stage and GDS stream changed. The ECO still routes
every net again (``STRIP_ECO_ROUTE = full``): the incremental route ends
clean but gave 2.7 ps less setup and 0.8 ps less hold at FF in
runs/strip_taps_1.rst, and FF hold is the strip's smallest margin.

Not checked
-----------

- The MBIST and scan simulations run without cell delays.
- Figures through an SRAM rest on its typical-only view with a 10% derate.
- Sign-off's DRC reads 207 of the strip's windows; the rest of the die is
  judged by the router and by ``make drc-markers``, whose markers are listed
  above and were not all looked up in a deck.
