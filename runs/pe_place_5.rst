PE placement 5: pool depth 17 on 75 x 129.5 um
==============================================

With ``POOL_DEPTH`` at 17 (``runs/pe_pool_depth.rst``) the PE placed at
only 44.4% on the 83 x 142 um outline. We derived the outline again from
that run's placed area (``runs/pe_floorplan.rst``), which gave
75.0 x 129.5 um and a strip of 706 x 141.5 um, and ran ``make pe`` from
synthesis on. The macros keep their places relative to the core: the banks
in the south corners (MY and R0), the field SRAMs at mid-height on either
side of the 10 um channel. Placement measured 54.0%, as predicted.

The worst paths are the same port paths as before, from ``in0_valid``
(750 ps of input delay) into the scheduler's per-row queue terms::

    Startpoint: in0_valid (input port clocked by clk)
    Endpoint: u_scheduler.g_row[0].g_used.in_fail_idle_q[0]$_DFF_P_
                                   0.5   slack (MET)

The T loop keeps 313.9 ps, from ``d_dequeue[1]`` to ``predicates[7]``.

This run also brings the flow's own checks. The SDC is read with every
object query held to a match, every endpoint must be constrained after the
stitch, the macros must lie inside the core, on their tracks, apart and in
their planned orientation, and every supply pin must be on VDD or VSS
(``flow/common/flow_checks.tcl``, self-tests in ``make flow-selftest``).
The supply check found that runs 1 to 4 had left every port and repair
buffer without supply connections, some 1,600 cells at depth 17, because
they are added after the power grid stage's ``global_connect``. Placement
now runs ``global_connect`` again before the check.

=====================================  ===========  ===========
Placement at SS                        run 4        run 5
=====================================  ===========  ===========
Pool depth                             32           17
Outline (um)                           83 x 142     75 x 129.5
Setup WNS (ps)                         -0.3         +0.5
Setup TNS (ps)                         -0.3         0
T loop (ps)                            +189.7       +313.9
Hold WNS (ps), ideal clock             +8.5         +12.9
Cells, without taps                    30,303       23,842
Cell and tap area (um2)                4,478.7      3,460.3
Utilization                            53.3%        54.0%
SLVT share of cells                    17.7%        20.6%
Scan flops, chains                     5,045, 8     3,732, 8
Slew, capacitance, fanout violations   0            0
=====================================  ===========  ===========

The floorplan check (``make check-floorplan-pe``) passes every PE target,
with chains of 466 or 467 flops. The new views (``make pe-views``) give the
strip a PE of 75 x 129.5 um, and the strip has not been placed with them
yet.

Not checked: global routing, the clock tree and hold with real clocks, the
fast corner, the other modes, detailed routing and IR drop. The SRAM timing
rests on the typical-only fakeram views, so its figures are estimates.
