Strip back end 4: ECO stage, supply bands under the bumps
=========================================================

Run 3 (runs/strip_route_3.rst) failed hold at FF on the memory stream
inputs, slew in the north channel, clock-pin slew on five pins and IR,
whose bump points lay on no M9 strap. This run keeps the RTL, the PE's
views and the floorplan, and changes the grid, the route stage and adds an
ECO stage on the routed database::

    make strip-gds STRIP_PE_LEF=build/pe/pe_final.lef STRIP_PE_LIB=build/pe/pe_final_ss.lib

Changes
-------

Grid. M8 runs in 2 um straps with VDD and VSS alternating every 3 um, and
each bump column gets a band of five 2 um M9 straps of its own net, so
every point of ``[power] sources`` lies on metal. pdngen takes no strap over
2 um (PDN-0107), and separate ``add_pdn_stripe`` calls of one net on one
layer dropped every second call's straps, so each band is one call with its
net repeated.

Route stage. The port budgets count from the mean clock arrival, which the
constraints measure when they are read. The route stage read them before
any parasitics, and its budgets came out about 50 ps off the extracted
layout's at SS. It now reads them again after the first global route.
``repair_design`` keeps a 20% margin on slew and capacitance, since run 3's
global route showed no slew over the limit where the extracted layout had
299.

ECO stage (``flow/strip/eco.tcl``, ``make strip-eco``). On the routed
database it extracts the parasitics, reads the constraints on them, gives
each group of clock pins over 60 ps of slew at SS a buffer of its own at
the group's centroid, runs ``repair_design`` and hold repair at a 10 ps
margin, legalizes the new cells alone, and routes again. Three findings
shaped it:

- Run with the old wires in place, the detailed router ended its first pass
  with 397,603 violations (3,311 in the first route). With every signal
  wire removed and the new guides kept it converged in five passes.
- A hold margin of 15 ps gave 2,615 buffers, up to six on one stream input,
  and cost 357 ps of setup at SS once routed. The resizer judges its new
  nets by wire load models (EST-0027). At 10 ps it added 1,108 buffers and
  kept setup. The stage now stops if setup at a corner ends below zero and
  worse than before.
- Extraction drops the router's patches. The first ECO database was
  written after extraction, and sign-off found 14,146 M2 minimum-area
  faults and 9,994 V1 enclosure faults in it. The stage now writes the
  database before extracting, as the finish stage already did.

The ECO's clock step gave three groups their own BUFx12f: the flop
u_north1/rdata_q[9], which the tree had hung on an upper-level net at its far
end (81.0 ps at SS), u_north6/rdata_q[6] (65.8 ps), and the four tck lockup
latches at the head of the PE chains (85.8 ps). Upsizing the drivers one step,
tried first, took the worst pin at TT only from 80.8 to 78.3 ps.

Results
-------

The flow's own figures (OpenROAD, kit extraction rules, SS and FF in one
session):

=======================  ===========  ===========  ===========  ===========
Figure (ps)              clock tree   global rt.   routed       after ECO
=======================  ===========  ===========  ===========  ===========
Setup WNS, SS            +15.3        +4.0         +0.5         +5.6
Hold WNS, SS             +5.1         -4.0         -7.4         +9.2
Hold WNS, FF             +4.9         -11.4        -22.2        -6.2
Hold TNS, FF             0            -325.8       -3,014.4     -6.2
Slew or cap. over limit  0            0            35           0
=======================  ===========  ===========  ===========  ===========

The ECO added 1,108 hold buffers, 30 slew buffers and 15 resized cells, and
the router ended five passes (3,725, 523, 247, 3, 0 violations) clean, in
33 minutes on four threads.

The whole sign-off run (``signoff run signoff/strip.toml -j 12 --record``):

24 checks pass, among them bench, gatesim (now with the MBIST fault run),
coverage, mutants, equiv, rtl, crossings, routing, DRC, levels and
power (158.2 mW). The tool's lines for the rest::

    slack hold/func/FF fail -0.006162 ns (at least 0), u_north6/rdata_q[8]$_DFF_P_/QN
          to u_north6/rdata_q[6]$_DFF_P_/SI; 3 of 10668 endpoints miss, by 0.009746 ns in all
    slack hold/func/TT fail -0.001087 ns (at least 0), ... 1 of 10668 endpoints miss
    slack setup/func/SS pass 0.00214 ns (at least 0), east_rx0_valid to u_pe7/in1_valid
    ir drop/VDD pass 1.4001 % (at most 1.9), 9.8 mV at clk_delay_3 (696.411, 89.91)
    ir drop/VSS pass 1.418 % (at most 1.9), 9.93 mV at input115 (9.369, 141.48)
    clocks slew/func/TT pass 43.905 ps (at most 60), u_north7/rdata_q[7]$_DFF_P_/CLK
    lvs wells fail 2336 n-wells reach no tap (fill every row) [open: tool: ...]

That run's verdict was FAIL only because the pending rows of run 3's IR,
slew, clock-slew and record misses no longer matched a failure. A second
whole run on the same files, with those rows removed, ended::

    SIGNOFF OPEN strip (not signed off): 27 passed; open: lvs, slack; not applicable: frozen, antenna, rebuilt, faults, record

The open items are the hold misses above and the well-tap check, which is
a fault of the command (signoff/pending). Our own
``scripts/check_wells.py`` finds 4,526 of 4,526 wells tapped on this GDS.

=======================  =============  =============
Sign-off figure          run 3          run 4
=======================  =============  =============
Setup, worst             +3.1 ps        +2.1 ps
Hold, worst              -20.6 ps (FF)  -6.2 ps (FF)
Hold endpoints missed    229 (FF)       3 (FF)
Slew misses              299            0
Clock-pin slew, TT       80.8 ps        43.9 ps
IR drop, VDD / VSS       not measured   1.40% / 1.42%
DRC, routing             pass           pass
=======================  =============  =============

Hold misses by 6.2 ps at FF on three endpoints. The worst is a scan step
inside u_north6, from rdata_q[8] to the SI pin of rdata_q[6], whose clock
pin the ECO moved onto its new clock buffer. The ECO's hold repair saw that
net only through wire load models, so the routed buffer delay came out
larger than it allowed for.

Weaknesses found
----------------

- The balance step of ``flow/strip/cts.tcl`` looks registers up by their
  STA names, while its table of taps holds database names, in which bus bits
  are escaped. It therefore measured only the scalar registers of each tap
  (52 of 910 in the west column, 36 to 47 of about 390 in each gap), and the
  gaps, whose scalar registers are clocked 10 to 27 ps after the rest, were
  padded too little. At the clock tree the west column came out 16.6 ps (SS)
  and 13.3 ps (FF) after the register mean, and 34 and 24 ps after it once
  routed, which is why the stream inputs need hold buffers at all. A scratch
  copy with the lookup fixed and a per-corner balance put the west stream
  registers within 2 ps of the mean at the clock tree, but raised the
  tree stage's hold buffers from 3,892 to 6,439, most of them on PE-output
  paths into the gaps, where the PE's 45 ps lead then becomes real. That
  change was not taken through routing in this run.
- Routing makes the west half of the trunk slower and the east half faster
  than estimated, by up to 14 and 33 ps, after the long-wire repair of the
  tree builder put a BUFx24 with 165 um of M4 on the west branch and a
  BUFx10 with 90 um on the east one.
- The PE's timing model has one clock-to-output arc per pin, the slow path.
  On u_pe4's out2_data[10] at FF it reads 184 ps where flat timing of the
  PE's own netlist gives about 170, so the top's hold checks from PE outputs
  are some 14 ps optimistic. Flat timing (runs/strip_flat_2.rst) shows what
  is left.

Our own checks
--------------

On this run's final strip netlist with the final PE netlist below it, the
shift simulation (``make check-scan-strip``) passed all four chains::

    scan_shift_sim: PASS 4 chains, lengths 8460, 8457, 8446, 8441

Our MBIST simulation (``make check-mbist``) on the same netlists passed all
32 macros from four starts::

    mbist_netlist_sim: PASS 32 macros in 2784 core cycles from starts 1, 2, 3, ones

``make check-wells`` found every n-well tapped (4,526 on the strip, 292 on
the PE).
