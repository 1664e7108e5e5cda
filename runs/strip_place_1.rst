Strip placement 1: regions and global placement
===============================================

This was the first placement of the strip RTL (``rtl/strip.v`` with its region
modules) through ``make strip-place``. The PE abstract did not exist yet, so
the PE was a stand-in of 70 x 128 um with its queue pins by lane on the west
and east edges and a Liberty model of 90 ps setup and 110 ps clock-to-output. The
numbers below say how the top's own logic fares, not how it meets the real PE.

Every top module is fenced to its channel by a region (``u_west`` to the west
column, ``u_gapN`` to gap N, ``u_northN`` to the north channel above PE N and
``u_east`` to the east column). The regions tile the core, and both placers
keep a cell of no group out of every region. Global placement therefore
stopped at once (GPL-0301, utilization "inf") on the ten top-level cells
that synthesis leaves outside the region modules. We now give every loose
cell the region of a neighbor on its nets before global placement, and the
region at its place before each detailed placement
(``flow/strip/regions.tcl``).

With that, timing-driven global placement still lost the slow corner by
537 ps. Its virtual repair keeps buffers that join no group, and they were
put down anywhere in the core. The worst path ran from a flop in gap 6 to a
port under gap 6 through buffers in gaps 5, 3 and 1 and the west column::

    u_gap6/u_south_tx/_121_   585.5  119.6   gap6
    wire6534                  338.7   94.2   gap3
    place4795                  10.0   94.5   west
    output5818                585.5    1.1   gap6
    -536.95   slack (VIOLATED)

The link stages are a flop and a wire, so global placement need not be
timing-driven here. Without it every buffer comes from ``repair_design`` and
``repair_timing`` at its net, and joins the region where it stands.

=====================================  ==============  ==============
Placement at SS, stand-in PE           timing-driven   plain
=====================================  ==============  ==============
Setup WNS (ps)                         -537.0          +119.9
Setup TNS (ps)                         -17,042.6       0
Hold WNS (ps), ideal clocks            +24.7           +13.7
Cells and taps                         18,632          17,511
Cell and tap area (um2)                2,569           2,230
=====================================  ==============  ==============

With the stand-in's pins moved to the PE floorplan's places (y from 48 to
114 um), setup WNS is +38.5 ps, on ``scan_en`` into the TAP (its bound of one
``clk`` period into ``tck``). The cells use 47% of the west column's rows,
9.5 to 10.4% of a gap and 5.4 to 7.2% of the north channel.

Not checked in this run: clock tree, routing, hold with real clocks, the
real PE's timing, and scan chains (the top's flops are swapped to scan flops
but not stitched, so ``make check-floorplan`` fails on scan).
