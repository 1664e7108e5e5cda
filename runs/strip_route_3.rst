Strip back end 3: the routed PE's views
=======================================

Run 2 (runs/strip_route_2.rst) built the strip on the placed PE's views, in
which the PE's clock pin is a 594 fF load with no insertion delay. This run
reads the routed PE's abstract and Liberty views (``pe_final.lef``,
``pe_final_ss.lib`` and ``pe_final_ff.lib``, from the PE that signs off in
runs/pe_signoff_1.rst), with the PE floorplan on the track grid and the
committed stitch, clock tree, route and finish stages::

    make strip-gds STRIP_PE_LEF=build/pe/pe_final.lef STRIP_PE_LIB=build/pe/pe_final_ss.lib

The PE's clock pin now carries its own 241 ps of insertion at SS, and the
clock tree balanced with far fewer hold buffers.

=======================  ===========  ===========  ===========
Figure (ps)              clock tree   global rt.   final
=======================  ===========  ===========  ===========
Setup WNS, SS            +15.3        -19.3        +6.3
Hold WNS, SS             +5.1         -4.2         -14.9
Hold WNS, FF             +4.9         -5.9         -18.3
Hold TNS, FF             0            -116.0       -2,222.9
=======================  ===========  ===========  ===========

Detailed route took four iterations (3,311, 471, 160, 0) in 19 minutes on
six threads and ended with no violation. The worst hold paths at FF now run
from the memory stream inputs into the west column's skid buffers::

    Startpoint: mem_rx0_data[3] (input port clocked by clk)
    Endpoint: u_west/u_rx0/entry1[3]$_DFFE_PP_
            -18.3   slack (VIOLATED)

These registers sit late on the clock tree against the mean arrival that
the port budget counts from, and hold repair after global route was held
back by the regions (runs/strip_route_2.rst). They are the work of a hold
ECO on the routed database, which is not written yet. The PE was not rebuilt
for this run, and the strip's GDS merges the PE's signed-off GDS.

Our own shift simulation (``scripts/scan_shift_sim.py --level strip``) on the
final strip netlist with the final PE netlist below it shifted a pattern
through all four chains and read it back intact::

    scan_shift_sim: PASS 4 chains, lengths 8460, 8457, 8446, 8441
