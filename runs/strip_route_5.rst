Strip back end 5: clock balance on every register, PE views with early arcs
===========================================================================

Run 4 (runs/strip_route_4.rst) ended in SIGNOFF OPEN with hold 6.2 ps short
at FF. Its clock balance measured only the scalar registers of each tap, the
PE views read the PEs' outputs late, and the ECO mended clock pins that the
tree should have served. This run keeps the RTL, the floorplan and the routed
PE, and rebuilds the strip from synthesis on new PE views::

    make -o build/pe/final.odb -o build/pe/final.spef pe-final-views
    make strip-gds STRIP_PE_LEF=build/pe/pe_final.lef STRIP_PE_LIB=build/pe/pe_final_ss.lib

Changes
-------

PE views. Each view now carries an early clock-to-output arc beside the late
one at every output, and input checks measured with the PE's own derates
(doc/timing.rst, PE timing views). The old views read hold from the PEs'
outputs 13 to 28 ps optimistic. Measured on run 4's sign-off netlists and
parasitics, the strip's worst hold from each PE now reads within 3.3 ps of
flat timing at SS and 1.4 ps at FF:

======  ======  ==============================  ==============================
Corner  PE      from the PE: old / new / flat   into the PE: old / new / flat
======  ======  ==============================  ==============================
SS      u_pe3   +12.0 / -19.5 / -16.3           +175.1 / +160.1 / +160.9
SS      u_pe6   +14.7 / -14.9 / -12.0           +164.1 / +149.8 / +150.7
FF      u_pe6   +8.3 / -6.4 / -5.6              +70.7 / +62.0 / +63.0
FF      u_pe3   +9.2 / -5.6 / -4.3              +74.3 / +65.9 / +66.2
======  ======  ==============================  ==============================

OpenSTA keeps only the first of two plain timing groups between the same
pins (``tests/cases/parallel_arcs.tcl`` reads 100 ps for both edges), so the
early arc carries ``sdf_cond : "early"``, with which hold takes 60 ps and
setup 100 ps in both sta and openroad.

Clock balance. ``flow/strip/cts.tcl`` maps every register to its tap by
database name, so the table now counts 910 registers in the west column and
383 to 413 in each gap, where run 4 counted 52 and 36 to 47. Each tap is
balanced at SS and FF on its own, with LVT delay buffers as the fine step.
The lead of 45 ps for the PEs is gone. It covered vias down to the 594 fF
clock pin of the placed PE view; on run 4's routed strip the PEs moved only
1.5 ps (FF) and 5 ps (SS) against the registers from the clock tree to the
routed layout. A scratch clock tree from run 4's stitched database, with the
old views, gave these hold buffers for each lead:

======  ============  =================  ==========
Lead    Hold buffers  Setup WNS, SS      PE vs mean
======  ============  =================  ==========
45 ps   6,413         +11.0 ps           -59 to -77 ps (SS)
20 ps   2,946         +46.4 ps           -25 to -44 ps (SS)
10 ps   1,467         +60.2 ps           -12 to -31 ps (SS)
0       648           +73.8 ps           +1 to -18 ps (SS)
======  ============  =================  ==========

With the new views the clock tree stage inserted 2,883 hold buffers, since the
early arcs now show the short paths from the PE outputs into the gaps.

Far clock pins. The clock tree stage now gives its own buffer to every group
of register clock pins that sit on an upper-level net of the tree or see over
50 ps of slew at SS on the placement estimate. It found the same three groups
as run 4's ECO: u_north1/rdata_q[9] (82.5 ps, upper-level net),
u_north6/rdata_q[6] (62.9 ps, upper-level net) and the four tck lockup
latches (62.1 ps). The ECO adds no clock cells.

=========================  ==============  ===============
Worst clock-pin slew       run 4           run 5
=========================  ==============  ===============
Clock tree, SS, estimate   82.5 ps         45.9 ps
Routed, SS, extracted      86.0 ps         47.0 ps
Sign-off, TT               43.9 ps (ECO)   42.5 ps
=========================  ==============  ===============

ECO route. With only the 1,366 nets of the 715 new, resized or moved cells
stripped, the detailed router's first pass ended with 409,411 violations and
the run stopped on nets that the ECO had not touched::

    Completing 100% with 409411 violations.
    Error: checkConnectivity break, net cfg_wdata_west\[0\]
    Error: checkConnectivity break, net east_rx0_data[4]
    (110 such lines in all)

The routed database keeps no guides for the nets that the incremental global
route leaves alone, so the ECO keeps its full re-route of every signal and
clock net along the new guides (five passes: 3,748, 548, 197, 2, 0
violations, 30 minutes on four threads). That trial ran on a scratch build
of the same flow and is not otherwise part of this run.

Results
-------

The flow's own figures (OpenROAD, kit extraction rules, SS and FF in one
session):

=======================  ===========  ===========  ===========  ===========
Figure (ps)              clock tree   global rt.   routed       after ECO
=======================  ===========  ===========  ===========  ===========
Setup WNS, SS            +45.5        +34.3        +29.3        +28.3
Hold WNS, SS             +5.4         -2.1         -0.2         +16.7
Hold WNS, FF             +4.9         -2.2         -24.7        +1.1
Hold TNS, FF             0            -13.6        -3,360.7     0
Slew or cap. over limit  0            0            20           1
=======================  ===========  ===========  ===========  ===========

The FF hold misses on the routed database run from PE outputs into the gaps
(u_pe4 to the south-link data, -24.7 ps). The ECO added 1,140 hold buffers
and 23 slew buffers. Hold buffers in all: 2,883 at the clock tree, 4 at the
route stage and 1,140 in the ECO. The routed top has 17,795 cells and
2,604.8 um2 of cell area, against 17,035 and 2,677.8 um2 in run 4.

The clock arrival at the port registers (``build/strip/reports/final_port_clocks.txt``,
late arrival at SS against the mean of all clk registers, 555 ps; a PE counts
at its pin plus the view's insertion delay)::

    interface clock  count      min      max   spread    worst  register
    streams  clk      546    546.6    573.3     26.7     37.3  u_west/u_rx1/entry1[47]
    ahb      hclk      84    111.8    127.7     15.9      9.0  u_west/u_ahb/rdata_q[2]
    south    clk      292    489.8    558.8     68.9     46.3  u_pe6
    east     clk      145    491.3    500.2      8.9     44.8  u_east/u_tx0/credit_q
    jtag     tck       21    153.0    158.2      5.2      3.5  u_west/u_tap/state[8]
    scan     clk        5    541.3    564.7     23.4     28.6  u_west/u_bridge/addr_q[5]

Sign-off's own port-register figure is 44.6 ps at SS against the 62.5 ps of
its clocks check (u_east/u_tx0/credit_q against a mean of 502.3 ps). Routing
moved the taps apart again. On a scratch build with the same clock trunk and
the old PE views, the trunk reached the east taps up to 35 ps earlier after
detailed routing than at global route, and the west taps up to 9 ps later,
while global route had moved every tap alike, by 12 to 17 ps over the
placement estimate. The trunk runs on M4, and its extracted capacitance
ranges from 0.17 to 0.18 fF/um on the western branches (clk_trunk_1_out,
clk_trunk_3_out), beside the stream and AHB buses, to 0.08 fF/um on the
easternmost (clk_trunk_12_out), where the channel is nearly empty. That is
why the west stream inputs, clocked late, still carry the worst hold.

The whole sign-off run (``signoff run signoff/strip.toml -j 8``)::

    slack setup/func/SS pass 0.027339 ns (at least 0), east_rx0_valid to u_pe7/in1_valid
    slack hold/func/FF pass 0.00026 ns (at least 0), mem_rx1_data[6] to u_west/u_rx1/entry1[6]$_DFFE_PP_/D
    slack hold/func/TT pass 0.010872 ns (at least 0), mem_rx0_data[65] to u_west/u_rx0/entry1[65]$_DFFE_PP_/D
    clocks slew/func/TT pass 42.499 ps (at most 60), u_north7/rdata_q[7]$_DFF_P_/CLK; 0 of 4080 pins over
    clocks port_skew/func/SS/clk pass 0.044635 ns (at most 0.0625)
    electrical fail slew/func/SS: 1 pins over; worst output400/A 0.3269 ns (at most 0.32)
    ir drop/VDD pass 1.3994 % (at most 1.9); drop/VSS pass 1.4524 %
    lvs wells fail 2336 n-wells reach no tap [open: tool: ...]
    SIGNOFF FAIL strip (not signed off): 26 passed; failed: slack, electrical, record; open: lvs

Hold and setup pass in every mode at every corner. The slack check failed
only because run 4's pending hold row no longer matched a failure, and the
record check because the figures moved (setup +27.3 ps against +2.1, cell
area 2,604.8 against 2,677.8 um2). The one real miss is a slew of 327 ps at
SS on ``mem_tx0_data[13]``, whose 93 um net from an INVx1 in u_west/u_tx0 to
its port buffer came out of the ECO's full re-route longer than the ECO's
10% margin allowed for. The ECO's slew margin is now 20%, and the closing
run (runs/signoff_1.rst) rebuilds the ECO with it.

=========================  ==============  ==============
Sign-off figure            run 4           run 5
=========================  ==============  ==============
Setup, worst               +2.1 ps         +27.3 ps
Hold, worst                -6.2 ps (FF)    +0.3 ps (FF)
Hold endpoints missed      3               0
Slew misses                0               1 (327 ps)
Clock-pin slew, TT         43.9 ps         42.5 ps
Port-register skew, SS     50.5 ps         44.6 ps
IR drop, VDD / VSS         1.40 / 1.42%    1.40 / 1.45%
Power, workload            158.2 mW        158.2 mW
DRC, routing, LVS          pass, wells     pass, wells
=========================  ==============  ==============

Flat timing
-----------

``make flat-timing FLAT_OUT=build/flat5`` read both final netlists and every
PE copy's parasitics in all four modes. Between registers, hold is +3.0 ps at
FF (inside u_pe0, an MBIST collar address into its scratchpad macro) and
+16.1 ps at SS, and across a PE boundary +8.0 ps at FF and +19.6 ps at SS.
Setup is +111.3 ps between registers at SS. The port paths missed, by
14.1 ps at FF on ``mem_rx1_data[6]``, because the constraints took the
flat mean arrival over all 33,716 registers (320.7 ps at FF), which the PE
registers pull 13.2 ps below the mean of the strip's own 3,828 (333.9 ps).
Sign-off at the strip counts the budgets from its own registers, so
``scripts/flat_timing.tcl`` now does the same and prints both means. Rerun in
func at FF that way, the same port path reads +0.1 ps, against +0.26 ps in
sign-off. The other modes were not rerun on this run.

Own checks
----------

``make check-gds-hierarchy`` on this run's GDS::

    check_gds_hierarchy: pe holds 471187 instances and 292604 shapes on 13 layers, as build/pe/final.gds
    check_gds_hierarchy: 163 cells below pe (13 via cells, 148 library cells, empty: fakeram_256x64, fakeram_32x46), 0 missing, 0 added
    check_gds_hierarchy: 8 placements of pe in strip, 8 in build/strip/final.def (u_pe0 ... u_pe7), all at the DEF's location and orientation
    check_gds_hierarchy: PASS pe is placed 8 times as an instance of its own GDS cell

The stream step therefore keeps every PE copy as an instance of the PE's own
GDS cell, with the same children, positions and shapes, so the lvs/wells row
stays a fault of the command. The same check notes that 98 cells under
``pe`` hold their shapes twice, with the same geometry: the stream step reads
the kit's cell GDS and then the PE's GDS, which carries the same cells, and
KLayout adds the second copy's shapes to the cell of the same name. This is
harmless while both copies are equal, and the check would fail if they were
not. A retry of ``signoff run --only lvs`` on run 4's GDS gave the same 2,336
wells.

Weaknesses found
----------------

- Hold at FF has 0.26 ps to spare, on the west stream inputs, whose tap
  detailed routing clocks later than any estimate before it.
- The port-register report of the flow counts late arrivals with the 5%
  derate, so its figures run about 6% above sign-off's.
