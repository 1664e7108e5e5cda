Release 1.0
===========

Release 1.0 hands the strip and its PE to chip integration with the views of
the closing run (runs/signoff_1.rst) and the integration notes in
doc/integration.rst. The strip is not signed off: one sign-off item stays
open, the well-tap check, which is a fault of the command (see below).

=================  ==========================================================
Release commit     tagged ``v1.0``
Databases          closing run, built at e4b30e1 from a clean clone
Views              ``make views HANDOFF_RUN=signoff_1`` at 3667c17, from the
                   closing run's databases and its first sign-off run's
                   parasitics and netlists
=================  ==========================================================

Verdicts
--------

The closing run (runs/signoff_1.rst), in its second ``make signoff``::

    SIGNOFF PASS pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN strip (not signed off): 29 passed; open: lvs; not applicable: frozen, antenna, rebuilt, faults

Our own checks pass on the final netlists and layouts of both levels, and
flat timing passes in every mode (runs/signoff_1.rst).

Release bars
------------

``make release-check SIGNOFF_FLAGS="-j 6"`` at 3667c17 ran
``signoff run --release`` at both levels on the same databases, into
build/release/, while the second ``make signoff`` ran its own checks::

    release bars pe
    SIGNOFF PASS pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release bars strip
    SIGNOFF FAIL strip (not signed off): 29 passed; failed: lvs; not applicable: frozen, antenna, rebuilt, faults

The release bars allow no open item, so the strip's well-tap row fails them.
Release 1.0 goes out with that row in signoff/pending, and the strip is not
signed off.

Hand-off manifest
-----------------

The commits after e4b30e1 change the hand-off scripts, the record, the
pending list and the timing-view script. With the new timing-view script the
PE's views at SS, TT and FF come out byte for byte the same as the closing
run's, so the strip's inputs from the PE are unchanged. A fresh build at the
release commit was not run.

``make views HANDOFF_RUN=signoff_1`` wrote these files into build/handoff/,
with the full hashes in build/handoff/manifest.txt. ASAP7 has one set of
extraction rules, so the three SPEF files of each level are the same file.

==============================  ============  ================
File                            Bytes         SHA-256 (first 16)
==============================  ============  ================
pe/pe.gds                         46,478,994  c6f67ff994327805
pe/pe.lef                            106,694  209e4802671d3b03
pe/pe.v                            3,924,414  fa7da311b949086b
pe/pe_chain_map.txt                  278,385  6c3a84cd0fed2453
pe/pe_ss.lib                         884,522  a29c8769da6b4a1a
pe/pe_ss.spef                     49,330,797  0b27334974154aea
pe/pe_tt.lib                         882,380  2224ce4537fc85d1
pe/pe_tt.spef                     49,330,797  0b27334974154aea
pe/pe_ff.lib                         881,294  6a6e8bc1fb6c7f8b
pe/pe_ff.spef                     49,330,797  0b27334974154aea
pe/pe_func.sdc                         4,417  87c134461399535a
pe/pe_shift.sdc                        4,421  9536e29e822db6c2
pe/pe_capture.sdc                      4,429  03fca746e587a8dd
pe/pe_mbist.sdc                        4,421  c4be99b51e555340
strip/strip.gds                  116,201,900  8e81d1a9c50ca3fd
strip/strip.lef                      203,323  d44610010a169aed
strip/strip.v                      3,066,369  07633cb3f3c3ab09
strip/strip_chain_map.txt          2,732,957  07243430a103f364
strip/strip_ss.lib                 1,624,896  555404afa5974472
strip/strip_ss.spef               37,644,926  ecdef4b2f906ba3d
strip/strip_tt.lib                 1,623,115  e9108f3f495a4dc2
strip/strip_tt.spef               37,644,926  ecdef4b2f906ba3d
strip/strip_ff.lib                 1,620,267  43221c866fa8cd27
strip/strip_ff.spef               37,644,926  ecdef4b2f906ba3d
strip/strip_func.sdc                   8,541  5a04c7484b260f01
strip/strip_shift.sdc                  8,545  7246cffee8b599fc
strip/strip_capture.sdc                8,553  2add9b5c0667a983
strip/strip_mbist.sdc                  8,545  b41294367070b500
==============================  ============  ================

Open items
----------

- ``strip:lvs:wells`` (signoff/pending). The command's well-tap check
  flattens the n-wells inside the PE copies but counts none of their taps,
  and flags all 292 of each copy (2,336). Our own ``scripts/check_wells.py``
  finds 4,526 of 4,526 wells of the strip's GDS tapped, and
  ``scripts/check_gds_hierarchy.py`` shows each PE copy to be an instance of
  the PE's own cell.
- Hold at FF has +0.3 ps inside the PE (its own sign-off) and +3.5 ps at the
  strip.
- Figures through an SRAM rest on its typical-only view with a 10% derate.
