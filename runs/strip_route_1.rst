Strip back end 1: stitch, clock trunk and the first route
=========================================================

This run took the placed strip of ``runs/strip_place_3.rst``, rebuilt on the
75.0 x 129.5 um PE views, through the new back-end stages. It ended at pin
access, and it settled four points of the flow.

The stitch (``flow/strip/stitch.tcl``) gave four chains of 8,458, 8,459,
8,446 and 8,441 flops, 0.12% from their mean, with 132 ``DLLx1`` lockup
latches and a scan mux in front of each of the TAP's 24 asynchronous-reset
flops. Its first legalization moved 2,757 placed cells, most of them by tens
of microns down the gaps with the south links, because a few latches had
been dropped inside a PE's outline. Every legalization in the back end now
holds the cells whose master and place are unchanged
(``flow/strip/legalize.tcl``), and the latches start at the pins they serve.

The clock trunk had the same trouble. The legalizer took the tap buffers of
PE1 and PE2 about 37 um from their clock pins, and the PE's clock pin in the
placed view is a 594 fF load, so those two PEs were clocked 450 ps late::

    tap pe0      526.6 ps
    tap pe1      970.5 ps
    tap pe2      910.5 ps

Trunk and tap buffers are now put on a free legal site next to their target
by the script itself. The first balancing rounds also padded every tap up to
those two, to 1.4 ns of insertion. Balancing now adds only whole delay steps
and measures both corners.

The 594 fF pin also makes the PE the slow branch at every corner, and its
stage scales less from SS to FF than the register trees do. With the PE tap
on the last trunk level the PE was 85 ps late at FF and the fast-corner hold
repair ran out of buffers (RSZ-0060 at 3,710). A PE tap one trunk level up,
a ``BUFx24`` driver, balancing on the mean of SS and FF and a 15 ps lead for
the PE brought the PE to within about 25 ps of the registers at FF. Hold
repair then closed with 4,392 buffers, nearly all of them on the PEs' lane
data inputs (``in0_data`` to ``in3_data``, 1,522 first-level buffers), whose
placed-view hold is -16 ps at FF against a clock pin that switches with a
350 ps slew. With the routed PE's view that pin is one buffer input, and we
expect most of these buffers to go.

Global route then stopped at pin access::

    [ERROR DRT-0073] No access point for u_pe1/cfg_ack (pe).
    [ERROR DRT-0073] No access point for u_pe0/in0_credit (pe).

The PE pitch of 86.994 um is not a multiple of the 48 nm M4 and M5 track
pitch, so PE k's M5 pins sat 18k nm off the top's tracks (modulo 48), and
the PE row at y = 0.54 um put every M4 edge pin 12 nm off. Run 2 places the
PEs on a common 0.432 um grid of site and tracks.

==================================  =================  =================
After the tree, at SS and FF        PE tap on a leaf   PE tap one level up
==================================  =================  =================
PE clock pin against registers, FF  +85 ps             +10 to +25 ps
Hold buffers                        3,710, stopped     4,392
Setup WNS, SS (ps)                  not reached        +7.6
Hold WNS, FF (ps)                   not reached        +0.9
==================================  =================  =================

Not checked: routing, since pin access failed, and the scan chains in
simulation.
