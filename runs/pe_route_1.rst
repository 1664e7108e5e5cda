PE route 1: first back end on the 83 x 142 um placement
=======================================================

This run took the placed PE at a pool depth of 17 on the 83 x 142 um outline
(44% utilization) through the new clock tree and
route stages, to try them out before the final outline was ready. The stages
read the slow and fast corners together and repair both.

The tree builder stopped on its first call::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx3_ASAP7_75t_L.

The cell exists in the database, and the error came only with two corners
loaded. We did not find the cause, and build the tree without dummy loads
(``-dont_use_dummy_load``). The PE has 63 clock gates (the scheduler rows, the
register file, the queue entries and the lanes' carry registers), and the
builder gives each gated net a tree of its own and balances them through the
gates' insertion delay. The register clock pins then spread over 50 ps at SS
(245 to 294 ps of latency) and their slew was at most 45 ps at TT.

The SRAM clock pins come off the clock net before the tree and go to the
nearest leaf net afterwards. The first version took any leaf, and two SRAMs
landed behind clock gates (``u_field1`` on a scheduler row's gate,
``u_lsu.u_bank0`` on lane 0's carry gate)::

    u_field1/u_macro/clk on clknet_2_0__leaf_u_scheduler.g_row\[7\].g_used.u_gate0.gated_clk
    u_lsu.u_bank0/u_macro/clk on clknet_2_1__leaf_u_lane0\/carry_clk

An SRAM clocked by a gate would stop whenever that row or lane is idle. The
leaf search now walks each leaf back to ``clk`` and keeps only leaves with
nothing but buffers on the way. All four SRAMs then sit on the ungated
register tree, 3.5 to 14.1 um from their leaf buffer.

Global route found no overflow after three extra iterations at the platform's
adjustment of 0.25 (M2 34%, M3 41%, M4 and M5 18%, M6 3% of the derated
tracks). After repair on its parasitics, two buffer inputs were still over the
slew limit::

    place1693/A                           320.00  336.36  -16.36 (VIOLATED)
    place1692/A                           320.00  327.88   -7.88 (VIOLATED)

The incremental reroute after hold repair had lengthened their nets, so the
route stage now runs ``repair_design`` once more after timing repair.

Detailed routing was stopped after its first iteration, which took 18.7
minutes on four threads and about 10 GB, and ended with 10,716 violations. The
final placement was ready by then, and the threads went to it. For that run
the global router reserves half of M2 and 35% of M3 and only 15% above, so
that fewer wires start on the pin layers.

=====================================  ===========  ===========  ===========
83 x 142 um, SS and FF                 placed       tree         global route
=====================================  ===========  ===========  ===========
Setup WNS at SS (ps)                   +1.2         +1.5         +5.6
Setup TNS at SS (ps)                   0            0            0
Hold WNS at SS (ps)                    +8.1 ideal   +11.0        +6.8
Hold WNS at FF (ps)                    -5.7 ideal   +1.8         +5.0
Cells, without taps                    23,814       25,883       25,999
Cell and tap area (um2)                3,467.5      3,717.8      3,726.8
Global route overflow                               n/a          0
=====================================  ===========  ===========  ===========

Before repair, the tree left setup at -46.8 ps (SS) and hold at -46.9 ps (SS)
and -34.3 ps (FF), over 1,186 endpoints. Hold repair added 1,491 buffers. Of
those still in place after legalization, 29% feed a scan input (one flop's QN
to the next one's SI, across the skew between gated branches). The tree has
575 buffers.

Not checked in this run: detailed routing to the end, extracted parasitics,
the other modes and the views.
