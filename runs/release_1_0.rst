Release 1.0
===========

Release 1.0 hands the strip and its PE to chip integration with the views of
the closing run (runs/signoff_1.rst) and the integration notes in
doc/integration.rst. The strip is not signed off: one sign-off item stays
open, the well-tap check, which is a fault of the command (see below).

=================  ==========================================================
Release commit     tagged ``v1.0``
Databases          closing run, built at e4b30e1 from a clean clone; the
                   commits after it change no input of the layout
Views              ``make views HANDOFF_RUN=signoff_1`` at VIEWS_COMMIT
=================  ==========================================================

Verdicts
--------

VERDICTS

Release bars
------------

RELEASE_BARS

Hand-off manifest
-----------------

MANIFEST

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
