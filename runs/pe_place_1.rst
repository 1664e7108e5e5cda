PE placement 1: first full netlist
==================================

This was the first run of the whole PE RTL through ``make pe`` on the
84 x 146 um outline. Synthesis kept every module (``SYNTH_MINIMUM_KEEP_SIZE``
0), the flops were swapped to SDFHx1 after the floorplan, and the eight
chains were stitched after a wirelength-driven placement, before the
timing-driven one.

Setup met at placement with 3.1 ps to spare, on the path from ``in3_valid``
(750 ps of input delay) into the per-row queue terms of the scheduler. The
electrical report did not pass, though. It listed 857 slew violations, every
one of them in the multipliers::

    u_lane1/u_multiplier/u_level_1_2/_122_/A  320.00 2357.42 -2037.42 (VIOLATED)
    Net u_lane1/u_multiplier/_067_
     Number of loads: 493
    Driver pins
     u_lane1/u_multiplier/_391_/L output (TIELOx1_ASAP7_75t_L)

The carry-save cells of the multiplier are modules of their own, and with
every module kept, the zero bits of the partial products stay as inputs of
kept cells. Synthesis then cannot fold them, so majority and XOR gates with
constant inputs remain, and one tie cell drives all 493 of those pins.
``repair_design`` does not buffer a tie cell's net.

We now keep only the modules above 400 units of Yosys's cost estimate. The
lanes, multipliers, adders, register file and SRAM wrappers stay. The
scheduler, configuration port, queues, carry-save cells, zero counts and
collars are flattened into their parents, where constants propagate. The ports also get a buffer each
(``buffer_ports``), since the strip should see one load and one driver on
every pin.

=====================================  ===========  ===========
Placement at SS, 84 x 146 um           run 1        run 2
=====================================  ===========  ===========
Synthesis keep size                    0            400
Cell area after synthesis (um2)        4,270.9      4,007.5
Setup WNS (ps)                         +3.1         -0.4
Setup TNS (ps)                         0            -0.4
Hold WNS (ps), ideal clock             -8.5         +10.0
Slew, capacitance, fanout violations   857          0
Cells, without taps                    31,187       30,499
Cell and tap area (um2)                4,746.5      4,572.7
Utilization                            53.5%        52.0%
SLVT share of cells                    26.0%        17.5%
=====================================  ===========  ===========

Hold is judged only after the clock tree. Not checked here: routing, the
clock tree, the fast corner and the other modes.
