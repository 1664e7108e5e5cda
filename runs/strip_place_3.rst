Strip placement 3: setup margin for the scan enable tree
========================================================

The PE's views were rebuilt with its clock pin in the middle of the north
edge (same 83 x 142 um outline), and the strip was placed again on them. The
only path that moved was the one that already led, ``scan_en`` into the TAP,
which the flow constraints bound to one ``clk`` period into ``tck``. Its
enable tree has about 4,000 loads along the whole strip, and the detailed
placement after ``repair_timing`` took the last few picoseconds::

    -0.45 scan_en -> u_west/u_tap/ir_shift[1]$_SDFFE_PP0P_/SE
    setup_tns_ps -0.9

``repair_timing`` now works to a setup margin of 30 ps, so that legalization
has something to take. The rest of the strip did not change.

=====================================  ==============  ==============
Placement at SS, PE 83 x 142 um        no margin       30 ps margin
=====================================  ==============  ==============
Setup WNS (ps)                         -0.5            +43.0
Setup TNS (ps)                         -0.9            0
Hold WNS (ps), ideal clocks            +39.0           +39.0
Cells (no taps)                        not kept        12,156
Cell area (um2)                        not kept        2,081
West column, gap, north channel use    not kept        43.0%, 8.7 to 9.5%, 4.6 to 6.1%
=====================================  ==============  ==============

The next path is ``east_rx0_valid`` into ``u_pe7`` at +118.8 ps. In the
sign-off modes ``scan_en`` is held by case analysis except in shift, where
the period is 10 ns, so this path is an artifact of the single flow SDC.
Giving ``scan_en`` its eight-cycle multicycle into ``tck`` as well would take
it out of the flow's way.

Not checked: as in run 2.
