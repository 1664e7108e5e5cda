PE placement 2: outline of 83 x 142 um
======================================

Run 2 (``runs/pe_place_1.rst``) placed the flattened netlist on the
84 x 146 um outline at 52.0%, at the low end of 54 +- 2%. We set the outline
again from its measured area (``runs/pe_floorplan.rst``), which gave
83 x 142 um, and ran the stages from the floorplan on (run 3).

Run 3 put the clock pin where the pin order left it, 56.2 um from the west
edge. The strip's trunk taps each PE at its middle, so the north pins are now
ordered around ``clk``, which sits at 41.3 um. That was run 4, with the same
netlist and outline. Its worst paths are the same port paths as before,
from ``in1_valid`` and ``in3_valid`` (750 ps of input delay) into the
scheduler's per-row queue terms::

    Startpoint: in1_valid (input port clocked by clk)
    Endpoint: u_scheduler.g_row[18].g_used.in_fail_idle_q[1]$_DFF_P_
                                 -0.3   slack (VIOLATED)
                                  1.8   slack (MET)

About 170 ps of queue logic sits between the port and a buffer tree to the
32 rows, which costs another 90 ps. The paths between registers keep at
least 127 ps (a lane's adder into ``early_q``), the T loop over 160 ps and
the SRAM inputs 190 ps. The port paths went to the RTL owners, since they leave
no margin for port skew after the clock tree.

=====================================  ===========  ===========  ===========
Placement at SS                        run 2        run 3        run 4
=====================================  ===========  ===========  ===========
Outline (um)                           84 x 146     83 x 142     83 x 142
Setup WNS (ps)                         -0.4         -0.4         -0.3
Setup TNS (ps)                         -0.4         -1.1         -0.3
Hold WNS (ps), ideal clock             +10.0        +8.6         +8.5
Cells, without taps                    30,499       30,512       30,303
Cell and tap area (um2)                4,572.7      4,572.0      4,478.7
Utilization                            52.0%        54.2%        53.3%
SLVT share of cells                    17.5%        17.6%        17.7%
Global route overflow, M2 to M6        not run      0            0
=====================================  ===========  ===========  ===========

In run 4 the scan chains hold 630 or 631 flops each, and the floorplan check
(``make check-floorplan``) passes every PE target. The global route was a
separate check on the placed database with a 0.25 layer adjustment, and
found the most demand on M3 (55%).

Not checked: the clock tree and hold with real clocks, the fast corner, the
other modes, detailed routing and IR drop. The SRAM timing rests on the
kit's typical-only fakeram views, so its figures are estimates.
