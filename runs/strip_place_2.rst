Strip placement 2: the PE's own abstract
========================================

This run placed the strip with the PE's abstract and slow-corner model from
its placed database (``build/pe/pe.lef`` and ``build/pe/pe_ss.lib``, ideal
clock, placement estimates). The first abstract was 84 x 146 um, and the PE
was then shrunk to 83 x 142 um to bring it back to 54% utilization, against
the 70 x 128 um of the plan. The floorplan takes the PE's size from its LEF
and the channel widths from ``flow/strip/settings.tcl``, so the strip
followed both without a change to the outline code.

The power grid did need a fix. The channel M6 straps take their width,
spacing, pitch and offset from the PE's M6 pins, so that the two line up
across a gap. The abstract lists each strap three times (the full strap and
a sliver at each edge), so the first pitch read as 0 um, and pdngen had
not finished after three minutes. The pins are now made unique by height
before the pitch is taken::

    channel M6: width 0.288, spacing 0.096, pitch 5.400, offset 1.593 um, VSS first
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

After timing repair a few north-channel configuration nets stood 1 ps over
the 320 ps slew limit, so ``repair_design`` now runs again after
``repair_timing``. The electrical report is then empty.

======================================  =============  =============  =============
Placement at SS                         stand-in PE    abstract 1     abstract 2
======================================  =============  =============  =============
PE (um)                                 70.0 x 128.0   84.0 x 146.0   83.0 x 142.0
Strip core (um)                         665.8 x 139.9  777.7 x 158.0  769.9 x 153.9
Gap (um)                                11.972         11.958         11.986
East column, north channel (um)         9.974, 11.860  9.960, 11.950  9.988, 11.900
Setup WNS (ps)                          +38.5          +13.3          +43.5
Setup TNS (ps)                          0              0              0
Hold WNS (ps), ideal clocks             +13.6          +39.0          +39.0
Cells (no taps)                         12,132         12,146         12,169
Cell area (um2)                         2,082          2,079          2,080
Taps                                    5,400          6,231          6,054
Core utilization, PEs included          79.4%          81.7%          81.5%
======================================  =============  =============  =============

With the second abstract the worst setup path is ``scan_en`` into a TAP
synchronizer (+43.5 ps against its one-period bound into ``tck``), through
the scan enable tree of about 4,000 loads. The worst path into a PE is
``east_rx0_valid`` into ``u_pe7`` at +118.8 ps. The top's cells use 42.9% of
the west column's rows, 8.7 to 9.5% of a gap, 4.6 to 6.3% of the north
channel and 6.7% of the east column. Every cell has a tap in its own row
within 12.5 um. A global route in a scratch session (M2 to M7, adjustment
0.25) ended with no overflow and 10.3% use, 240 mm of wire.

``make check-floorplan`` passes every PE target and every strip target but
scan, since the strip's 3,924 scan flops are not stitched yet.

Not checked in this run: clock tree, detailed routing, hold with real
clocks, IR drop on the M7 to M9 mesh, and the V6 and V8 cut pitches against
the deck.
