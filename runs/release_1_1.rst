Release 1.1
===========

Release 1.1 hands the strip and its PE to chip integration with both levels
signed off. Its databases, views and figures all come from closing run 2
(runs/signoff_2.rst), a ``make signoff`` from a fresh clone with an empty
build folder, and the integration notes in doc/integration.rst quote that
run.

=================  ==========================================================
Release commit     tagged ``v1.1``
Databases          closing run 2, built at 60616a7 from a clean clone
Views              ``make views HANDOFF_RUN=signoff_2`` at 60616a7, in the
                   same clone, from the closing run's databases and its
                   sign-off runs' parasitics and netlists (2026-12-23
                   00:06 to 00:24)
Release bars       ``make release-check SIGNOFF_FLAGS="-j 8"`` at 60616a7,
                   on the same databases, into build/release/ (00:06 to
                   00:44), while the closing run ran our own checks and
                   flat timing
=================  ==========================================================

The commits after 60616a7 add records, documents and three scripts that
read the closing run's results for them (``scripts/port_slack_table.py``,
``scripts/shift_crossings.tcl`` and ``flow/pe/trial_route_markers.tcl``), and
make the marker summary count the windows that it does not list. They change
no input of the layout, the sign-off configuration or the views.

Verdicts
--------

Closing run 2 (runs/signoff_2.rst)::

    SIGNOFF PASS pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Our own checks pass on the final netlists and layouts of both levels, and
flat timing passes in every mode (runs/signoff_2.rst).

Release bars
------------

``signoff run --release`` at both levels, on the closing run's databases::

    release bars pe
    SIGNOFF PASS pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release bars strip
    SIGNOFF PASS strip: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports (build/release/NAME/report.json) give ``"release": true`` and
leave no check unrun. signoff/pending is empty.

Hand-off manifest
-----------------

``make views HANDOFF_RUN=signoff_2`` wrote these files into build/handoff/,
with the full hashes in build/handoff/manifest.txt. ASAP7 has one set of
extraction rules, so the three SPEF files of each level are the same file.

==============================  ============  ================
File                            Bytes         SHA-256 (first 16)
==============================  ============  ================
pe/pe.gds                         46,478,994  d66c221a70fb890b
pe/pe.lef                            106,694  209e4802671d3b03
pe/pe.v                            3,924,414  fa7da311b949086b
pe/pe_chain_map.txt                  278,385  6c3a84cd0fed2453
pe/pe_ss.lib                         884,522  a29c8769da6b4a1a
pe/pe_ss.spef                     49,330,798  8e0e5824777c39c4
pe/pe_tt.lib                         882,380  2224ce4537fc85d1
pe/pe_tt.spef                     49,330,798  8e0e5824777c39c4
pe/pe_ff.lib                         881,294  6a6e8bc1fb6c7f8b
pe/pe_ff.spef                     49,330,798  8e0e5824777c39c4
pe/pe_func.sdc                         4,417  18f22e90400ec4ad
pe/pe_shift.sdc                        4,421  e4344b20ec3ccdba
pe/pe_capture.sdc                      4,429  17afcaac858acbf7
pe/pe_mbist.sdc                        4,421  a15a6181c7b6a6c7
strip/strip.gds                  115,844,122  e31a3a6bb278f3d5
strip/strip.lef                      203,323  d44610010a169aed
strip/strip.v                      3,066,369  07633cb3f3c3ab09
strip/strip_chain_map.txt          2,732,957  07243430a103f364
strip/strip_ss.lib                 1,624,895  721d8431d13e2417
strip/strip_ss.spef               37,693,277  e1803a23d47d0f1e
strip/strip_tt.lib                 1,623,120  3c2d34718227af66
strip/strip_tt.spef               37,693,277  e1803a23d47d0f1e
strip/strip_ff.lib                 1,620,270  6e3f089c288efc89
strip/strip_ff.spef               37,693,277  e1803a23d47d0f1e
strip/strip_func.sdc                   8,540  c58bd6c73382e107
strip/strip_shift.sdc                  8,544  de62e8bc150cf9bf
strip/strip_capture.sdc                8,552  3d00c53b28e9559f
strip/strip_mbist.sdc                  8,544  a986290c724ea901
==============================  ============  ================

Against release 1.0 (runs/release_1_0.rst): the PE's LEF, netlist, chain map
and three Liberty views have the same hashes. The PE's GDS and SPEF differ;
each carries its write date in its header (the SPEF's ``*DATE`` line), and
their contents were not compared further. The PE's SDC files name the run
whose layout resolved their clock references (``signoff_2``), so they differ
in that line. Every strip file but the LEF, the netlist and the chain map
changed with the strip's new build (tap master, GDS stream, routing).

Open items and limits
---------------------

No sign-off item is open. What the release rests on:

- Hold at FF has +0.3 ps inside the PE (its own sign-off; +3.0 ps in flat
  timing) and +2.7 ps at the strip (+2.4 ps in flat timing), on the memory
  stream input ``mem_rx0_data[65]``.
- Figures through an SRAM rest on its typical-only view with a 10% derate.
- The MBIST and scan simulations run without cell delays.
- Sign-off's DRC reads a fifth of the strip's windows. The router's markers
  on the final database (``make drc-markers``, runs/signoff_2.rst) are
  listed, and those inside the sign-off windows have no judged deck marker
  near them; the rest were not judged by a deck.
