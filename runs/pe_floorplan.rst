PE floorplan: outline from the placed area
==========================================

The PE outline is set by the cell area of the scan netlist after detailed
placement, which must fill 54% of the core together with the taps and the
four SRAMs, and by the strip, which should stay near 5:1. The core sits
1.08 um (four rows) inside the die on every side.

The first synthesis of the full RTL (``POOL_DEPTH`` 32, LVT, RVT and SLVT at
SS, every module kept) gave 32,158 cells and 4,270.9 um2 of cells, against
3,300 um2 in the plan's estimate. The macros are fixed at 1,540.7 um2.

================================================  =============
Item                                              Area (um2)
================================================  =============
Cells after synthesis                             4,270.9
Scan swap, 5,045 flops at +0.0729 (SDFHx1)        +367.8
Repair and port buffers at placement, +5%         +231.9
Cells and taps, placed (estimate)                 4,870.6
SRAMs (2 x 702.2 + 2 x 68.1)                      1,540.7
Core at 54%                                       11,873
================================================  =============

At the plan's height of 128 um this core makes the PE 96.5 um wide and the
strip 878 x 140 um, or 6.3:1. We keep the strip near 5:1 instead, which with
the strip's 106 um of columns and gaps and its 12 um north channel gives a
PE of 84 x 146 um (strip 778 x 158 um) and 54.5% predicted.

Placement of that netlist measured 53.5% (``runs/pe_place_1.rst``). The
second synthesis flattens the small leaves, so constants now propagate
through them and the cell area fell by 263 um2. Placement then measured
52.0%. From the measured 4,572.7 um2 of
placed cells and taps the core comes out at 11,321 um2:

====================  ===========  ===========  ==============
Outline               84 x 146 um  83 x 142 um  Notes
====================  ===========  ===========  ==============
Core (um2)            11,772       11,305       1.08 um margin
Strip (um)            778 x 158    770 x 154    both 4.9 to 5.0:1
Utilization, placed   52.0%        54.2%        run 2 and run 3
====================  ===========  ===========  ==============

The PE was therefore 83.0 x 142.0 um. It has to be set again whenever the
RTL moves the placed cell area by more than about 4%, since the floorplan
check allows 54 +- 2%.

Pool depth 17
-------------

``POOL_DEPTH`` 17 (``runs/pe_pool_depth.rst``) placed at 44.4% on that
outline, so we set it again from the depth-17 run. Its cells came to
3,413.5 um2 and its 1,854 taps to 54.1 um2. The taps scale with the rows and
the width, which puts them near 48 um2 on a smaller outline.

================================================  =============
Item                                              Area (um2)
================================================  =============
Cells, placed at depth 17                         3,413.5
Taps (estimate for the new outline)               48
SRAMs                                             1,540.7
Core at 54%                                       9,263
================================================  =============

The strip is eight PEs of W x H with 106 um of columns and gaps across
and a 12 um north channel, so it measures (8W + 106) x (H + 12) um and is
5:1 when 8W = 5H - 46. The core is the outline less 1.08 um on every side,
cut to whole rows (0.27 um) and sites (0.054 um).

==================  ===============  ===============  ===============
Outline (um)        75 x 129         75 x 129.5       75 x 130
==================  ===============  ===============  ===============
Core (um)           72.79 x 126.63   72.79 x 127.17   72.79 x 127.71
Core (um2)          9,218            9,257            9,296
Strip (um)          706 x 141        706 x 141.5      706 x 142
Strip aspect        5.01:1           4.99:1           4.97:1
Utilization         54.3%            54.0%            53.8%
==================  ===============  ===============  ===============

The PE is now 75.0 x 129.5 um (``flow/pe/floorplan.tcl``), and placement
measured 54.0% (``runs/pe_place_5.rst``). The banks still stand in the
south corners, and the 39.4 um between them is left to the load/store unit.

Placement inside the outline follows the data flow. The scratchpad banks
stand flush in the south corners, the west one mirrored (MY) and the east
one in R0, so both pin edges face the load/store unit between them. The
field SRAMs sit at mid-height on either side of a 10 um channel that their
pins face, where the pick index arrives from the scheduler above and the
fields leave for the lanes below. The queue pins run along the west and east
edges above the banks, and the configuration, MBIST, scan, reset and clock
pins along the north edge, with the clock in the middle.
