The strip from the merged sources: first build and sign-off
===========================================================

This run lays out the strip from the merged sources (ECO 1 in rtl/, README,
ECO 1 in the sources) with ``make signoff``, the first build to do so, and
signs off both levels. It is not a release: the figures of release 1.2
(runs/signoff_3.rst) stay those that the README's table of targets quotes.

=================  ==========================================================
Commit             c93be92 (the flow changes below), on 804e32a
Where              this repository's working tree, with build/ a new, empty
                   folder; not a fresh clone
Command            ``make -j2 signoff SIGNOFF_FLAGS="-j 7"`` (NUM_CORES = 8,
                   STRIP_THREADS = 4), in three invocations: the first
                   stopped at the strip's stitch on a script error, the
                   second at the hold step on a crash of that script; each
                   script was mended before its stage produced a database, so
                   no stage's output comes from an earlier version of its
                   script. The third invocation was ``make strip-gds`` with
                   the final PE views, then ``signoff run`` on the strip
Started            2026-12-25 12:45:38
PE                 GDS 13:25; SIGNOFF PASS at 13:42 and again at 17:02
Strip              stitch 14:00, tree 14:02, route 14:42, ECO 15:17 (35 min,
                   full route), hold step 16:00 (43 min), finish 16:04,
                   GDS 16:05
Strip sign-off     16:41 (FAIL on levels and record, below), 17:41 with
                   ``--record`` (PASS), and a plain run after it into
                   build/signoff_verify/strip
=================  ==========================================================

The PE's scripts and sources are those of release 1.1. Its final netlist is
unchanged and its sign-off's record check passed, 18 of 18, against the
committed rows.

What the strip's flow changed
-----------------------------

Two faults stopped ``make signoff`` at the strip on these sources: the port
``scan_en`` met logic with no buffer between, and hold missed at TT and FF
on the memory stream inputs ``mem_rx0_data`` into ``u_west/u_rx0`` by up to
6.3 ps. This run did not reproduce them; both changes below were in place
before the strip's stitch and ECO stages ran.

* ``flow/strip/stitch.tcl`` gives the TAP's scan muxes and their inverter
  the scan enable from the output of scan_en's port buffer. In this run's
  placed database (build/strip/place.odb) the port's net drives one pin, the
  A input of ``input200`` (BUFx8). The stage stops if that is not so.
* ``flow/strip/hold.tcl`` (``make strip-hold``) runs after the ECO stage. It
  reads the parasitics of the ECO's full route, buffers every endpoint under
  10 ps of hold at FF (``STRIP_HOLD_MARGIN_PS``) with BUFx2 cells in front of
  the endpoint, one at a time up to the margin, skips any endpoint with less
  than 30 ps of setup at SS (``STRIP_HOLD_SETUP_KEEP_PS``), legalizes the new
  cells alone, and routes the touched nets and those beside a new cell
  incrementally, with the procedures of eco/eco1/stage_route.tcl. The finish
  stage reads its database.

The hold step's log::

    hold: 112 endpoints under 10 ps at FF; 0 of them under 30 ps of setup at SS are left alone
    hold: 122 cells new, resized or moved; 234 nets touched, 655 beside a changed cell; 889 nets to route, 19610 kept
    hold: 0 router violations; the router changed the wires of 29 of 19610 kept nets

Before the step, the flow's worst hold at FF was +5.6 ps, at
``mem_rx0_data[36]`` into ``u_west/u_rx0/entry0[36]``. Of the 112 endpoints,
83 are in ``u_west``'s stream adapters (41 in ``u_tx0``, 23 in ``u_rx1``, 13
in ``u_rx0``, 6 in ``u_tx1``), and the rest are in the gaps, the north
stages, the TAP and the AHB slave. Each endpoint reached 11.1 ps or more once
buffered. The router then rewrote the wires of 22 kept clock nets (hclk, tck,
the nine clk trunk taps and the first net below each of those eleven), and
the flow's worst hold at FF after the step is +2.8 ps, from
``u_north4/wdata_q[12]`` to ``u_north5/wdata_q[12]``, an endpoint that had
not been under the margin.

Hold buffers in the top, by stage: 2,884 from the clock tree stage, 15 from
route, 447 from the ECO and 122 from the hold step, 3,468 in all.

Sign-off
--------

The first strip run (16:41) gave SIGNOFF FAIL on two checks:

* ``levels``: no PE run had judged the PE's GDS. A PE sign-off that had
  emptied build/signoff/pe was stopped before its verdict. The PE was signed
  off again (17:02, SIGNOFF PASS) and the item passes.
* ``record``: 16 of 19. ``power_mw`` read 7.93 mW, the top alone, since
  without the PE's run the PE instances had no power; with it, 158.10 mW.
  ``excepted_endpoints`` read 1,196 against the 944 recorded for the
  released strip: the merged sources hold ECO 1's logic, for which
  strip_eco1 recorded 1,196. ``setup_slack_ns`` read 0.0636 against 0.0299.

``signoff run signoff/strip.toml --record`` (17:41) gave SIGNOFF PASS, 29
passed, and wrote the strip's rows of runs/signoff.csv: cell area 2,566.6
um2 (was 2,608.2), excepted endpoints 1,196 (944), hold slack 0.002807 ns
(0.003455), power 158.105 mW (158.173), setup slack 0.063607 ns (0.029906),
synthesized cells 11,207 (11,203), wire length 229,332 um (228,584).

Figures of the strip's sign-off (both runs give the same)::

    slack setup/func/SS pass 0.063607 ns (at least 0), east_rx0_valid to u_pe7/in1_valid
    slack hold/func/FF pass 0.002807 ns (at least 0), u_north4/wdata_q[12]$_DFF_P_/QN to u_north5/wdata_q[12]$_DFF_P_/D
    slack hold/func/TT pass 0.010158 ns; hold/func/SS pass 0.016058 ns (u_pe3/out2_data[52] to u_gap2/u_south_tx/data_q[52])
    the shift, capture and mbist modes give the same hold figures
    electrical port_buffers pass 0 ports meet logic with no buffer or pad between
    electrical slew/func/SS pass 0 pins over; worst output418/A 0.2875 ns (at most 0.32)
    clocks slew/func/TT pass 47.636 ps (at most 60); port_skew/func/SS/clk pass 0.020176 ns (at most 0.0625)
    ir drop/VDD pass 1.4109 % (at most 1.9); drop/VSS pass 1.4421 %
    mutants all 30 of 30; control 19 of 20; coverage lines 600 of 600, branches 343 of 343
    placed cells 17,303; cell area 2,566.6 um2; wire length 229,332 um; power 158.10 mW

A plain ``signoff run signoff/strip.toml --out build/signoff_verify/strip``
after the recording (18:15) gave SIGNOFF PASS, 30 passed, with ``record`` 19
of 19 against the committed rows; ``frozen``, ``antenna``, ``rebuilt`` and
``faults`` are not applicable, as in release 1.2. signoff/pending is empty.

Against release 1.2's ECO'd strip (runs/signoff_3.rst): setup at SS +63.6
against +25.2 ps, hold at FF +2.8 against +2.1 ps, at TT +10.2 against +11.8
ps, clock-pin slew 47.6 against 42.0 ps, port registers within 20.2 against
47.4 ps of the mean, worst data slew 287.5 against 312.7 ps, 17,303 against
17,974 placed cells, wire length 229,332 against 242,475 um.

Our own checks
--------------

The steps of ``make own-checks``, run one make call at a time on this
build's final netlists, GDS and the recorded sign-off run's reports:

==============================  ==============================================
Check                           Result
==============================  ==============================================
Scan shift, PE                  PASS, 8 chains of 466 to 467 flops
Scan shift, strip               PASS, 4 chains of 8,460, 8,457, 8,446 and
                                8,441 flops
MBIST on the netlists           PASS, 32 macros in 2,784 core cycles from
                                starts 1, 2, 3 and ones, over the TAP (PE
                                netlist alone, and with the strip's netlist)
Control outputs after reset     PASS, 31 outputs
Cells and SLVT share            PASS, PE 26,064 cells, 18.9% SLVT; strip
                                17,303 cells, no SLVT; chains within 0.12%
                                of their mean
Well taps                       PASS, 4,526 of 4,526 wells at the strip, 292
                                at the PE
GDS hierarchy                   PASS, the PE placed 8 times as an instance of
                                its own cell
IR at the hierarchy             PASS, 2.29% VDD and 2.30% VSS at 1.25 times
                                the workload's power, against 3%
Router markers                  146 on the final database, 101 in a sign-off
                                DRC window, 51 of those with no deck marker
                                within 0.2 um; 96 in channels, 27 at a cell
                                that the ECO stage changed, 19 at a PE edge,
                                4 on clock wires
==============================  ==============================================

Flat timing
-----------

``make flat-timing``: every PE copy on its own netlist and parasitics, with
the strip's sign-off netlist and parasitics at the top and the SRAM macros
derated by 10% (build/flat/summary.txt; flat_summary PASS, 40 figures from
4 modes)::

    mode     corner check           all    registers  pe-internal  pe-boundary
    func     SS     setup         +63.9       +111.3
    func     SS     hold          +16.1        +16.1        +16.1        +19.2
    func     FF     hold           +2.6         +2.6         +3.0         +6.0
    shift    SS     setup        +843.0      +4316.7
    shift    SS     hold          +16.1        +16.1        +16.1        +19.2
    shift    FF     hold           +2.6         +2.6         +3.0         +6.0

capture and mbist give func's figures. The worst flat hold at FF is the
sign-off's endpoint, ``u_north4/wdata_q[12]`` to ``u_north5/wdata_q[12]``;
across a PE boundary it is +6.0 ps, from ``u_pe0/u_out1.entry0[62]`` to
``u_gap0/u_lane_a/data_q[62]`` (release 1.2's ECO'd strip: +1.7 and +3.7
ps).

``make shift-crossings`` (build/flat/crossings_SS.rpt and crossings_FF.rpt):
the worst shift-mode setup slack between the strip's clocks is 4,316.7 ps
(clk to hclk), and the hold slacks from scan_en are 233.5 ps to hclk and
192.5 ps to tck (release 1.2's ECO'd strip: 4,283.3, 278.8 and 246.8 ps).

.. image:: strip_merged_1.png
   :width: 640

``runs/strip_merged_1.png``: this run's final database, drawn by
flow/strip/route_image.tcl.

Weaknesses
----------

* Hold at FF is +2.8 ps at the strip. The hold step buffers to 10 ps, but
  its incremental route rewrote the wires of 22 clock nets that it was to
  keep, the clk trunk taps among them, and an endpoint that had not been under
  the margin fell to +2.8 ps.
* The ECO stage still routes every net again, and its hold repair at 10 ps
  on the first route's parasitics left 112 endpoints under 10 ps after that
  route; the hold step mends them with a second, incremental route that takes
  43 minutes here.
* This build ran in the working tree in three invocations, not from a fresh
  clone in one.
