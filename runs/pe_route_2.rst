PE route 2: back end on the 75.0 x 129.5 um placement
=====================================================

This run took the final placement at a pool depth of 17 (``runs/pe_place_5.rst``,
75.0 x 129.5 um, 54.0% utilization) through ``flow/pe/backend.mk``. The
stages were those of run 1 (``runs/pe_route_1.rst``) with its fixes: the tree
built without dummy loads, SRAM clocks on ungated leaves only, and a second
electrical repair after timing repair at global route. The global router now
reserves half of M2 and 35% of M3 and 15% above.

Clock tree
----------

The tree left setup at -53.7 ps at SS before repair. The largest setup skew
is at the clock gates' enables. A gate is clocked early in the tree (116 ps
at SS), while the registers that drive its enable sit at the leaves (282 ps)::

    282.0 source latency u_scheduler.d_valid$_DFF_P_/CLK ^
   -115.7 target latency u_x1_gate.u_icg/CLK ^

Setup repair closed this on 87 endpoints, with 39 cells resized (30 of them to
a faster threshold voltage) and one buffer. Hold had 1,045 failing endpoints
(-45.2 ps at SS, -33.4 ps at FF), and repair added 1,524 hold buffers.
Legalization then cost 1 to 2 ps of hold, which the route stage repaired.
The four SRAMs hang on register leaves 4.6 to 8.4 um from their buffer.

Global route
------------

Global route needed two extra iterations and ended with no overflow::

    M2              133523         63504           47.56%             0 /  0 /  0
    M3              234787        126698           53.96%             0 /  0 /  0
    M4              238650         63299           26.52%             0 /  0 /  0
    M5              248659         71110           28.60%             0 /  0 /  0
    M6              177710          9803            5.52%             0 /  0 /  0

Against run 1 the M2 demand fell from 87,637 to 63,504 and M4 and M5 took the
rest. Repair on the route's parasitics added 113 hold buffers and left setup
at +5.9 ps (SS) and hold at +5.0 ps (FF), so detailed routing started.

Detailed route
--------------

Detailed routing converged in nine iterations and ended clean. The first
three took most of the time on four threads::

    [INFO DRT-0199]   Number of violations = 8910.    16.5 min
    [INFO DRT-0199]   Number of violations = 1223.    26.9 min
    [INFO DRT-0199]   Number of violations = 869.     19.4 min
    [INFO DRT-0199]   Number of violations = 27.      10.4 min
    ...
    [INFO DRT-0199]   Number of violations = 0.

The stage took 91 minutes in all, 79 of them in detailed routing, with a peak
of 10.6 GB. The two markers left at the fifth iteration were a short and a
spacing to VDD, both on M3. Against run 1 the first iteration ended with 17%
fewer violations in 12% less time, on a core that is 18% smaller. We kept
the adjustments, but the run time is still long for 26,000 cells, and the
thread count is the first thing to raise.

Finish
------

Fill, ``check_antennas`` (the kit states no antenna rules, so it finds
nothing), both supply grids and extraction by the kit's rules followed. The
final figures come from that extraction, with both corners in one session.

=====================================  ===========  ===========  ===========  ===========
75.0 x 129.5 um, SS and FF             placed       tree         glob. route  final
=====================================  ===========  ===========  ===========  ===========
Setup WNS at SS (ps)                   +0.5         +9.1         +5.9         +7.3
Setup TNS at SS (ps)                   0            0            0            0
Setup WNS at FF (ps)                                +204.2       +213.5       +216.4
Hold WNS at SS (ps)                    +12.9 ideal  -1.0         +10.2        +8.9
Hold WNS at FF (ps)                                 -1.7         +5.0         +0.3
Global route overflow                                            0
Router violations                                                             0
Cells, without taps and fill           23,842       25,951       26,064       26,064
Cell and tap area (um2)                3,460.3      3,714.6      3,722.9      3,722.9
=====================================  ===========  ===========  ===========  ===========

Hold at FF lost 4.7 ps from the global-route estimate to extraction, and
stands at +0.3 ps. The hold margin of 5 ps at global route was therefore
barely enough, and the next run should repair with 10.

Sign-off
--------

``signoff run`` with ``--only timing,layout`` on a copy of ``signoff/pe.toml``
pointed at this run's files passed every check but one. Antenna is N/A (no
rules in the kit). The shift mode misses setup on four outputs::

    fail output_setup/shift/SS: -0.19819 ns (at least 0), out0_up to out0_valid; 4 of 319 endpoints miss

The path runs from ``out0_up`` through one AND gate to ``out0_valid``, with
no register between. In shift mode every port has half of the 10 ns period
on each side, so a path from an input to an output has nothing left for its
own delay. That is for the RTL and the shift-mode constraints to settle, and
layout can't close it.

=====================================  ===========
Sign-off figure                        run 2
=====================================  ===========
Setup slack, func, SS / TT / FF (ps)   +11.2 / +144.1 / +216.2
Setup slack, shift, SS (ps)            -198.2
Hold slack, every mode, FF (ps)        +0.3
Hold slack, every mode, SS (ps)        +8.9
Clock latency, mean (ps)               254
Clock skew (ps)                        66
Port skew, worst (ps)                  41 (limit 62.5)
Clock slew at TT (ps)                  46.4 (limit 60)
Power at TT (mW)                       18.8, of which SRAMs 16.3
IR drop                                0.42% (limit 0.5%)
Router violations                      0
Wire length (um)                       197,026
Vias                                   298,614
=====================================  ===========

The worst hold path at FF is ``u_in3.entry0[8]`` into ``u_in3.credit_q``, at
+0.3 ps in sign-off as in the flow. IR drop sits close to its limit. Not
run: the function and logic groups, drc and lvs on the GDS, and the views
against the strip.
