Release 1.2
===========

Release 1.2 hands chip integration the strip with ECO 1 laid into release
1.1's signed-off database: MBIST_STATUS (0x1820) and MBIST_FAIL (0x1824) in
the AHB window of PE 0, the MBIST result cleared when the controller takes a
request, and IDCODE 0x20008001 (doc/interface.rst). The PE is release 1.1's.
Its databases, views and figures all come from closing run 3
(runs/signoff_3.rst), a ``make -j2 signoff`` from a fresh clone with an empty
build folder, and the integration notes in doc/integration.rst quote that
run.

=================  ==========================================================
Release commit     tagged ``v1.2``
Databases          closing run 3, built at 1fcf74e from a clean clone: the
                   PE, the released strip, and the ECO'd strip in
                   build/strip_eco1
Views              ``make eco1-views HANDOFF_RUN=signoff_3`` at 1fcf74e, in
                   the same clone, from the closing run's databases and the
                   sign-off runs' parasitics and netlists of pe and
                   strip_eco1 (2026-12-23 12:01 to 12:14)
Release bars       ``make release-check-eco1 SIGNOFF_FLAGS="-j 7"`` at
                   1fcf74e, on the same databases, into build/release/
                   (11:38 to 12:11), while the closing run ran our own
                   checks and flat timing
=================  ==========================================================

The commits after 1fcf74e add records and documents, and the picture script
``eco/eco1/image.tcl`` with its make target ``eco1-image``, which reads the
ECO's final database and writes runs/strip_eco1.png. They change no input of
the layout, the sign-off configurations or the views.

Verdicts
--------

Closing run 3 (runs/signoff_3.rst)::

    SIGNOFF PASS pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS strip_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Our own checks pass on the final netlists and layouts of the PE, the
released strip and the ECO'd strip, and flat timing passes in every mode on
both strips (runs/signoff_3.rst).

Release bars
------------

``signoff run --release`` on pe and strip_eco1, on the closing run's
databases::

    release bars pe
    SIGNOFF PASS pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release bars strip_eco1
    SIGNOFF PASS strip_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Both reports (build/release/NAME/report.json) give ``"release": true`` and
leave no check unrun. In strip_eco1's, frozen passes 7 of 7, goals 6 of 6
and record 19 of 19. signoff/pending is empty.

Hand-off manifest
-----------------

``make eco1-views HANDOFF_RUN=signoff_3`` wrote these files into
build/handoff_eco1/, with the full hashes in build/handoff_eco1/manifest.txt.
ASAP7 has one set of extraction rules, so the three SPEF files of each level
are the same file.

==============================  ============  ================
File                            Bytes         SHA-256 (first 16)
==============================  ============  ================
pe/pe.gds                         46,478,994  46880007316fbf66
pe/pe.lef                            106,694  209e4802671d3b03
pe/pe.v                            3,924,414  fa7da311b949086b
pe/pe_chain_map.txt                  278,385  6c3a84cd0fed2453
pe/pe_ss.lib                         884,522  a29c8769da6b4a1a
pe/pe_ss.spef                     49,330,800  69dcb6e5d97caa56
pe/pe_tt.lib                         882,380  2224ce4537fc85d1
pe/pe_tt.spef                     49,330,800  69dcb6e5d97caa56
pe/pe_ff.lib                         881,294  6a6e8bc1fb6c7f8b
pe/pe_ff.spef                     49,330,800  69dcb6e5d97caa56
pe/pe_func.sdc                         4,417  7071fb8b21252bab
pe/pe_shift.sdc                        4,421  1335b3c5af66d861
pe/pe_capture.sdc                      4,429  2e10cd5087650748
pe/pe_mbist.sdc                        4,421  72c2bac9edd846ca
strip/strip.gds                  116,619,298  8ab0b11356f12189
strip/strip.lef                      203,323  d44610010a169aed
strip/strip.v                      3,086,630  647ce8c3f1c996e8
strip/strip_chain_map.txt          2,732,967  920b8c5a50527074
strip/strip_ss.lib                 1,624,947  83d74dcb0c2cb9d2
strip/strip_ss.spef               38,845,237  f1ddedadaea69c4e
strip/strip_tt.lib                 1,623,114  286bc28e2eba0219
strip/strip_tt.spef               38,845,237  f1ddedadaea69c4e
strip/strip_ff.lib                 1,620,303  97d15c17074ecf04
strip/strip_ff.spef               38,845,237  f1ddedadaea69c4e
strip/strip_func.sdc                   8,538  aa3313c616110b07
strip/strip_shift.sdc                  8,542  0c5d5cb2d869c283
strip/strip_capture.sdc                8,550  67b923865ec95ff9
strip/strip_mbist.sdc                  8,542  6209ac6e119fbea5
==============================  ============  ================

Against release 1.1 (runs/release_1_1.rst):

- The PE's LEF, netlist, chain map and three Liberty views have the same
  hashes. Its GDS and SPEF differ in the dates that they carry (the GDS's
  cell dates, the SPEF's ``*DATE`` line); their contents were not compared
  further. Its SDC files name the run whose layout resolved their clock
  references (``signoff_3``).
- The strip's LEF has the same hash: ECO 1 changes no port, pin or outline.
  Its chain map differs only in its first line, which names the ECO's
  netlist and chain list: the chains keep their order. Its netlist, Liberty
  views, SPEF, GDS and SDC files changed with the ECO.

The same views from the ECO's development build (``make eco1-views``,
2026-12-23 08:45 to 09:00, on runs/strip_eco1.rst's databases) gave the same
hashes for every file but the GDS, SPEF and SDC files. Those carry write
dates or the run's name, and were not compared further.

Open items and limits
---------------------

No sign-off item is open. What the release rests on:

- Hold at FF has +0.3 ps inside the PE (its own sign-off; +3.0 ps in flat
  timing) and +2.1 ps at the strip (+1.7 ps in flat timing), on the memory
  stream input ``mem_rx1_data[12]``. Across a PE boundary flat timing reads
  +3.7 ps at FF, where release 1.1 had +9.1 ps.
- The worst data slew of the strip, 312.7 ps against 320 ps, is on a net
  that the ECO added.
- Figures through an SRAM rest on its typical-only view with a 10% derate.
- The MBIST and scan simulations run without cell delays.
- Sign-off's DRC reads a fifth of the strip's windows. The router's 147
  markers on the ECO's final database are listed in runs/signoff_3.rst, and
  those inside the sign-off windows have no judged deck marker near them;
  the rest were not judged by a deck.
- A second MBIST request while a test runs is specified but not tested.
