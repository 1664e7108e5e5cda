PE rebuild from a clean clone
=============================

The routed PE that signs off (runs/pe_signoff_1.rst) was built stage by
stage while the flow scripts were still being written. To see that the
committed scripts alone give the same PE, a fresh clone of commit b3f849f,
with its own empty build folder, ran the PE from synthesis to the hand-off
views on four threads::

    make pe-finish pe-final-views NUM_CORES=4 PE_THREADS=4

It took 1 hour 47 minutes, most of it in detailed routing. Every result
matches the database that signs off:

==========================  =========================================
File                        Against the signed-off PE
==========================  =========================================
final.v, final.def          byte for byte equal
pe_final.lef                byte for byte equal
pe_final_{ss,tt,ff}.lib     byte for byte equal
scan_chains.txt             byte for byte equal
final.gds                   equal cells and shapes (KLayout LayoutDiff);
                            the files differ in their time stamps
synth.v, place.v            equal but for the source paths in attributes
==========================  =========================================

The flow's final report of the clone gives the same figures as before:
setup +7.3 ps at SS, hold +0.3 ps at FF, 26,064 cells and 3,722.9 um2.
No sign-off run was made on the clone's files, since they equal the ones
that passed.
