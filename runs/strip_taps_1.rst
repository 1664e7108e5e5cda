Strip taps 1: one tap master, one copy of each cell, and the ECO route
=====================================================================

This run rebuilds the strip from synthesis on the routed PE, with one well-tap
master at both levels (``flow/common/tap.tcl``), the strip's GDS streamed by
``scripts/stream_gds.py``, and the ECO's parasitics extracted in a stage of
their own (``flow/strip/extract.tcl``). It also tries the ECO's incremental
route and lists the router's markers on the routed databases read back from
disk. It is a development build, not a closing run: the build folder started
empty, but the stages ran as separate ``make`` calls in the working tree, and
the PE was built at 7f0b3da (its flow inputs are those of runs/signoff_1.rst;
``flow/pe/floorplan.tcl`` has since taken its tap master from
``flow/common/tap.tcl``, the same TAPCELL_ASAP7_75t_L).

=================  ==========================================================
PE                 7f0b3da, ``make pe-finish pe-final-views`` (NUM_CORES = 8)
Strip              a108eaf, ``make strip-route``, then ``make strip-gds``
                   (STRIP_THREADS = 4) with the ECO as in the commit that
                   adds this record
Sign-off           ``signoff run -j 8`` on each level
=================  ==========================================================

PE
--

``signoff run -j 8 signoff/pe.toml`` on the rebuilt PE gives the closing
run's figures to the last digit::

    figures: ... synth_cells=24009 die_area_um2=9712.5 core_area_um2=9257 cell_area_um2=3679
             wire_length_um=1.9703e+05 power_mw=18.772 period_ns=1.25 setup_slack_ns=0.011197
             hold_slack_ns=0.000319 timed_endpoints=36109 ...
    SIGNOFF PASS pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Well taps (design review I6)
----------------------------

The floorplan places 5,556 taps in 4,380 rows, all TAPCELL_ASAP7_75t_L, the
PE's master. The strip's database thus names the one tap master that also
sits in every PE copy.

``signoff run -j 8 signoff/strip.toml`` on the rebuilt strip::

    PASS  lvs          7 of 7 items passed, 306 s
            note: nothing fails under the pending row strip:lvs:wells in signoff 1.6d: remove the row if its fault is mended

The trial the other way round: ``flow/strip/trial_tap_master.tcl`` swapped
all 5,556 taps of the same routed database to TAPCELL_ASAP7_75t_R, the
strip's master of runs/signoff_1.rst, with no other change; the database was
streamed with ``scripts/stream_gds.py`` as the flow does and checked with
``signoff run -j 4 build/trials/strip_tap_r.toml --only lvs --out
build/trials/tap_r_signoff`` (a copy of signoff/strip.toml naming the
trial's database and GDS)::

    trial: 5556 taps swapped from TAPCELL_ASAP7_75t_L to TAPCELL_ASAP7_75t_R
    FAIL  lvs          6 of 7 items passed, 181 s
            fail wells: 2336 n-wells reach no tap (fill every row): 657.828,96.966 um, 570.996,96.966 um, ... and 2331 more

So the tap master alone decides the item: with the strip's own master other
than the PE's, the 2,336 wells inside the PE copies count no tap; with one
master at both levels, all pass. The cause lay in the design, and the
pending row, which gave it as a fault of the command, is removed.
``make check-wells`` gives 4,526 of 4,526 wells tapped on the strip and 292
of 292 on the PE.

Doubled shapes (design review I9)
---------------------------------

``scripts/stream_gds.py`` first stopped on the rebuilt strip, as it should
when a cell would change::

    [INFO] asap7sc7p5t_28_L_220121a.gds: 212 cells, 0 already read with the same shapes
    [INFO] asap7sc7p5t_28_R_220121a.gds: 212 cells, 0 already read with the same shapes
    [ERROR] cell 'VIA_VIA23_1_3_36_36' in build/pe/final.gds differs from the cell of that name already read
    [ERROR] cell 'VIA_VIA34_1_2_58_52' in build/pe/final.gds differs from the cell of that name already read
    [ERROR] cell 'VIA_VIA45_1_2_58_58' in build/pe/final.gds differs from the cell of that name already read
    [ERROR] cell 'VIA_via5_6_120_288_1_2_58_322' in build/pe/final.gds differs from the cell of that name already read

The PE's GDS shares 98 cells with what was read before it: 94 library cells
with the same shapes, which the closing run's GDS held twice, and four vias
that the strip's DEF and the PE's each generate under the same name with
other shapes. The stream of runs/signoff_1.rst, which added the shapes of
cells of equal names, gave both levels the union of the two vias. The
sign-off's DRC and LVS passed on that GDS, but its vias were not those of
either database. The script now renames the strip's own copy of such a via
(the design's name appended) and keeps the PE's under its name::

    [INFO] via 'VIA_VIA23_1_3_36_36' of strip differs from the one in final.gds: strip's is renamed 'VIA_VIA23_1_3_36_36_strip'
    ... (three more)
    [INFO] final.gds: 164 cells, 98 already read, 94 of them with the same shapes, 4 vias renamed
    [INFO] wrote build/strip/final.gds: 212 cells, 0 errors

``make check-gds-hierarchy`` on that GDS::

    check_gds_hierarchy: 163 cells below pe (13 via cells, 148 library cells, empty: fakeram_256x64, fakeram_32x46), 0 missing, 0 added
    check_gds_hierarchy: no cell below pe holds a shape twice
    check_gds_hierarchy: PASS pe is placed 8 times as an instance of its own GDS cell

ECO route (design review I8)
----------------------------

The route stage ended with 0 violations. ``flow/strip/extract.tcl`` wrote the
routed parasitics (21,055 nets) in a session of its own, and the ECO read them
for each corner. Its repair came out as in the closing run: 54 buffers and 27
resized cells for slew, 1,152 hold buffers, 1,233 cells new, resized or moved.

The incremental route re-routed 4,928 nets: 2,375 whose pins changed and
2,553 with a pin shape within 0.5 um across and one row up or down of a
changed cell. It kept the wires of the other 16,106 routed nets. The router
ended clean::

    Pass 0  5,294 violations  11:46
    Pass 1    370             12:04
    Pass 2    178              1:44
    Pass 3      7              0:48
    Pass 4      0              0:08      total 26:30
    eco: incremental route clean; 15872 of 16106 kept nets have the same wires as before

(the same wires: the same opcodes and data in every entry of the net's
``dbWire``). Timing after the route did not hold, and the stage stopped on its
gate::

    SS setup_wns_ps -174.9   (29.3 before the ECO)
    FF hold_wns_ps -4.3      (-24.7 before the ECO)
    [ERROR FLW-0033] ECO left setup at SS -174.9 ps, against 29.3 ps before

The worst path runs from ``u_west/u_tx0/head_data[8]`` through
``u_west/u_tx0/_568_`` (INVx1, 262.6 ps) and the port buffer ``output460``
(573.7 ps) to ``mem_tx0_data[8]``. Its net ``net460`` holds 14.9 fF in the
route stage's SPEF and 63.0 fF after the incremental route (13 and 29
resistor lines). Neither of its two cells changed: it was re-routed only
because one of its pins lies beside a changed cell.

The same stage with ``STRIP_ECO_ROUTE = full`` (every wire destroyed and
routed again, as in runs/signoff_1.rst) first stopped in the incremental
global route (``GRT-0232 Routing congestion too high``), since it destroyed
every wire ahead of ``global_route -end_incremental``. With only the
touched and neighbouring nets' wires destroyed ahead of it and the rest
after, the router ended clean (3,872 and 517 violations in its first passes,
1 and then 0 in its last two), but setup stopped the stage again::

    [ERROR FLW-0033] ECO left setup at SS -199.3 ps, against 29.3 ps before

on the same path (``output460`` 582.4 ps). So the detour does not come from
the incremental detailed route: in both runs the touched and neighbouring
nets lost their wires ahead of ``global_route -end_incremental``, which then
routed them globally again, while the closing run's ECO and the earlier
trial destroyed wires only after it. ``flow/strip/eco.tcl`` now destroys
them after it in both modes.

With the wires destroyed after the incremental global route (e32a767), the
full route (the flow's default) re-routed all 21,055 nets and ended clean,
and timing came back to the closing run's::

    SS setup_wns_ps 31.1     FF hold_wns_ps 2.9     SS hold_wns_ps 16.5

An incremental route (``STRIP_ECO_ROUTE = incremental``) in a scratch folder
on the same order ended clean too. Against the full route:

=======================  =========================  =========================
Figure                   incremental                full (the flow's)
=======================  =========================  =========================
Nets re-routed           4,928                      21,055
Kept nets, same wires    16,023 of 16,106           none kept
Router passes            5,086, 449, 194, 13, 1,    3,754, 575, 221, 2, 0
                         1, 0
Detailed route time      24:49                      22:43
Setup at SS              +28.4 ps                   +31.1 ps
Hold at FF / SS          +2.1 / +17.3 ps            +2.9 / +16.5 ps
=======================  =========================  =========================

(the ECO stage's own analysis on its own extraction, four threads.) The
incremental route keeps 99.5% of the untouched nets, but it is two minutes
slower and 2.7 ps of setup and 0.8 ps of FF hold worse, so the full route
stays the flow's default and the signed-off database below comes from it.


Strip sign-off
--------------

``signoff run -j 8 signoff/strip.toml`` on the rebuilt strip (full ECO
route, the stream above, signoff/pending empty)::

    slack setup/func/SS 0.03004 ns (at least 0), east_rx0_valid to u_pe7/in1_valid
    slack hold/func/FF 0.002735 ns (at least 0), mem_rx0_data[65] to u_west/u_rx0/entry1[65]$_DFFE_PP_/D
    slack hold/func/TT 0.011855 ns; hold/func/SS 0.016538 ns
    clocks slew/func/TT 42.011 ps (at most 60); port_skew/func/SS/clk 0.042123 ns (at most 0.0625)
    ir drop/VDD 1.3994 % (at most 1.9); drop/VSS 1.442 %
    PASS  lvs          7 of 7 items passed, 306 s
    PASS  drc          3 of 3 items passed, 1285 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Against the closing run (runs/signoff_1.rst): setup +30.0 ps (+29.9), hold
at FF +2.7 ps (+3.5, now on a stream input into ``u_west/u_rx0``), at TT
+11.9 ps (+11.7), at SS +16.5 ps (+16.9); cell area 2,608.2 um2 and power
158.2 mW as before. This is a development build, not a closing run: our
own checks other than ``check-wells``, ``check-gds-hierarchy`` and
``drc-markers``, and flat timing, were not run on it.

Router markers (design review I7)
---------------------------------

``scripts/drc_markers.tcl`` runs ``drt::check_drc`` on a database read back
from disk, lists each marker by rule, layer and place, and with
``MARKERS_EXTRACT=1`` extracts parasitics in the same session and checks
again. ``scripts/drc_markers_summary.py`` looks each marker up in the
sign-off's DRC windows.

======================  =======  ===============  ===================================
Database                Markers  After extraction Place
======================  =======  ===============  ===================================
PE ``final.odb``        359      359              355 channel, 4 clock
Strip ``route.odb``     120      120              88 channel, 19 PE edge, 13 clock
======================  =======  ===============  ===================================

On the strip's ``route.odb`` the route stage's own router ended with
``Number of violations = 0``; read back, 120 markers, the same count as on
the closing run's ``route.odb``. By rule: Lef58EolKeepOut 83 (M2 to M5),
Metal Spacing 21, Corner Spacing 8, Lef58SpacingEndOfLine 5, Min Width 3.
109 of the 120 name one net only, so they lie between shapes of the same
net; none lies within 0.5 um of a PE pin. Extraction in the session changes
no marker, so the markers do not come from the extraction that rewrites the
wires.

On the PE, 201 of its 359 markers lie in the 36 windows that its sign-off
DRC ran on. The deck reported nothing within 0.2 um of 141 of them, and
near the other 60 only rules that the sign-off counts as stock and does not
judge (M4.S.5, V1.S.4, via auxiliary rules, M1.S.2, LIG.S.4-5). The deck
checks M2 and M3 width, spacing and corner spacing, and has no end-of-line
keep-out rule (the LEF58 rule behind 242 of the PE's markers). So by the
sign-off deck none of the markers it could see is a violation, and the
Lef58 end-of-line markers are of a rule that only the router holds.

On the signed-off strip, ``make drc-markers`` reads ``final.odb`` back (the
closing run's ``eco.odb`` gave 97)::

    100 markers: Lef58EolKeepOut 63 (M2 to M5), Metal Spacing 14, Corner Spacing 12,
                 Min Width 6, Lef58SpacingEndOfLine 5
    by place: 45 channel, 26 beside an ECO cell, 16 at a PE edge, 13 clock, none at a PE pin
    6 of 213 windows hold no M2 to M6 shape, and so no router marker
    sign-off DRC: 207 windows, 198940 deck markers (any rule); 59 of 100 router markers lie in a window
    deck markers within 0.2 um of those router markers: none for 34; for 25 only stock rules
    (M4.S.5, M5.S.5, M1.S.2 and via auxiliary rules)

82 of the 100 name one net only. The window extent is taken as the box
common to a window's M2 to M6 shapes, which is wider than the window where
long wires cross it, so "lie in a window" is an upper count.

Not found: why the router's count in its own session is 0 and the check of
the reloaded database is not. The markers were not traced to the router's
patches or to the database's write and read.



Not run
-------

- A closing run (``make signoff`` from a fresh clone) at this flow.
