Timing constraints
==================

Each level has one constraint file, ``sdc/pe.sdc`` and ``sdc/strip.sdc``, in
ps and fF as the ASAP7 libraries are. The flow reads that file alone. Sign-off
reads it once for each mode through a two-line file (``sdc/pe_func.sdc``,
``sdc/strip_shift.sdc`` and so on) that sets ``sdc_mode`` first. Inside, the
constraints are grouped by clock and then by interface, and a mode changes
only the periods, the case analysis, the budgets in shift and the crossing
exceptions.

Clocks and modes
----------------

======  =========================  ========  ==============================
Clock   func, capture, mbist       shift     Registers
======  =========================  ========  ==============================
clk     1250 ps                    10000 ps  PEs, link stages, stream adapters, MBIST controller, core side of the AHB bridge
hclk    2500 ps                    10000 ps  AHB side of the bridge
tck     20000 ps                   10000 ps  TAP
======  =========================  ========  ==============================

Every clock has 40 ps of setup and 8 ps of hold uncertainty, and cells and
nets are derated by 5% early and late. The SRAM macros have only a typical
timing view, so the PE's constraints derate their cell delays by 10%, and
flat timing takes that derate from them for every PE copy. Every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF, clocks
included.

The modes differ in these values, held by case analysis:

=======  =========  ===========  ==========================================
Mode     scan_en    test_mode    MBIST enable
=======  =========  ===========  ==========================================
func     0          0            0
shift    free       1            0
capture  0          1            0
mbist    0          0            free
=======  =========  ===========  ==========================================

The MBIST enable is the PE's ``mbist_en`` port, held at the PE's port and at
the pins ``u_pe0/mbist_en`` to ``u_pe7/mbist_en`` in the strip. It is left
free in the mbist mode rather than held high, so that its own rise and fall
at the start and end of a test are timed, along with the functional paths
that the collars multiplex. We do not hold the TAP's MBIST request register
instead, because a constant there would hide the request synchronizer from
timing in every mode.

Strip port budgets
------------------

The budgets are the specification's. Each is an input or output delay
against the mean clock arrival at the registers (``at_mean_arrival``), so that
the clock tree's insertion delay is not charged to the outside. The minimum
delay is 0 everywhere.

=======================================================  =======  ===============================
Ports                                                    Clock    Budget (func, capture, mbist)
=======================================================  =======  ===============================
``mem_*``                                                clk      450 ps
``south_*``                                              clk      500 ps
``east_*``                                               clk      625 ps
``ahb_*``                                                hclk     1000 ps
``tms``, ``tdi``, ``tdo``                                tck      10000 ps (half a period)
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``    clk      625 ps (half a period)
=======================================================  =======  ===============================

In shift every port gets half of the 10 ns period (5000 ps). The scan ports
are timed against ``clk`` because the chains run mostly through core
registers, so the chain ends at the west column should be core registers too.
``tdo`` leaves from a rising-edge flop, and its budget counts from the rising
edge of ``tck``.

PE port budgets
---------------

The PE's budgets are ours, derived from where its ports meet the top. Every
PE data port meets a top register in the adjacent gap or in the north-channel
stage above the PE, 12 to 20 um away, with no logic on the way. The clock plan
keeps every register on a port path within 62 ps of the mean arrival, so we
charge that skew to the outside in both directions.

A top register driving a PE input costs the outside the skew (62 ps), its
clock-to-output delay at SS (about 80 ps with the derate) and one buffer with
20 um of wire (about 40 ps), some 180 ps. A PE output captured by a top
register costs the skew, the wire and the setup time, some 130 ps. We round
both up to 300 ps, which leaves the PE 910 ps after the 40 ps of uncertainty.
The largest user inside is the reset, which fans out from ``rst_n`` to every
register of the PE.

The exception is a link across the strip edge. There the receiving PE takes
``inN_valid`` and ``inN_data`` straight from a strip port and drives
``inN_credit`` straight to one, so the strip's own budget comes first. For a
south link the port sits under the gap and the PE pin can be up to a PE height
(128 um) away, about 100 ps of buffered wire, which gives
500 + 100 + 62 = 662 ps. For an east link the 10 um east column gives
625 + 30 + 62 = 717 ps. One PE serves every position, so every ``inN_valid``,
``inN_data`` and ``inN_credit`` gets 750 ps, and the PE keeps 460 ps for an
input buffer, the queue write and setup, or for a flop and its output wire.

===============================================================================  =========  ======================
Ports                                                                            Direction  Budget
===============================================================================  =========  ======================
``inN_valid``, ``inN_data``                                                      in         750 ps
``inN_credit``                                                                   out        750 ps
``inN_up``, ``outN_credit``, ``outN_up``                                         in         300 ps
``outN_valid``, ``outN_data``                                                    out        300 ps
``rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``mbist_*``  in         300 ps
``cfg_ack``, ``cfg_error``, ``cfg_rdata``, ``cfg_halted``, ``mbist_fail``        out        300 ps
``scan_en``, ``test_mode``, ``scan_in``                                          in         625 ps (half a period)
``scan_out``                                                                     out        625 ps (half a period)
===============================================================================  =========  ======================

In shift the scan ports get half of the 10 ns period (5000 ps), as at the
strip. The other PE ports keep the budgets above in every mode, because they
face the same top flops at the same distance in shift as in func. Half the
shift period on each side would leave no time at all for the one
combinational path through a PE, from ``outN_up`` to ``outN_valid``, which
sign-off found in shift mode (runs/pe_route_2.rst). The minimum delays are 0,
and the top fixes any hold shortfall on its own side, where the PE's Liberty
view gives the real hold times of its pins.

PE timing views
---------------

The strip times each PE through a Liberty view of the routed PE, written at
one corner per session (``flow/common/timing_view.tcl``). OpenSTA's
``write_timing_model`` gives every output a single clock-to-output arc taken
from the slowest path, and computes the input checks without the PE's own
derates. The strip derates the view's delay arcs like any cell but never its
check arcs. We therefore measure, in the same session, the earliest and latest
arrival at every output and the derated setup and hold margin at every input,
and rewrite the view with both. Each output arc gets an early twin marked
``sdf_cond : "early"``, because OpenSTA keeps only the first of two plain
timing groups between the same pins but takes the minimum over distinct ones.
The view is written without ``set_driving_cell`` and ``set_load``, which would
otherwise be counted into every arc.

The strip's clock tree balances the PEs against the mean arrival of its own
registers, with each PE counted at its clock pin plus the view's
``max_clock_tree_path``. No lead is given to the PEs. The earlier lead of
45 ps covered vias down to a 594 fF clock pin of the placed view, which the
routed view no longer has, and at the routed strip it became real skew on
every path from a PE output into a gap.

Exceptions
----------

``rst_n``, ``hresetn`` and ``trst_n`` are asynchronous. Each has no input
delay and is bounded by ``set_max_delay -ignore_clock_latency`` to one period
of the clock that synchronizes it (1250, 2500 and 20000 ps, and 10000 ps in
shift), with its hold check removed. ``trst_n`` reaches only the asynchronous
clears of the TAP reset synchronizer, and ``test_mode`` blocks it in capture
and shift.

Outside shift the three clocks are asynchronous. The paths between them are
all of one kind. A synchronizer takes the AHB request and link request into
``clk``, the acknowledge, link acknowledge and core-up flag into ``hclk``, the
MBIST request into ``clk``, and the 35 MBIST status bits into ``tck``. The AHB
address and write data, and the read data and error flag that come back, are
held in flops while the handshake that qualifies them passes its
synchronizer. Each direction (hclk to clk, clk to hclk, tck to clk, clk to tck)
is therefore bounded by ``set_max_delay -ignore_clock_latency 1250``, so held
data arrives well before its synchronized qualifier, and its hold check is
removed. There are no clock groups, so nothing between the clocks is left
unbounded.

In shift the three clocks share one waveform and every path between them is
timed, chain steps through the lockup latches included. A functional crossing
ends on a register's D pin, which captures nothing while ``scan_en`` is high,
so in shift only its hold check between the clocks is removed (false path
``-hold`` through the D pins). Chain steps arrive on scan inputs and keep
both checks.

Flow constraints
----------------

The flow reads ``sdc/pe.sdc`` and ``sdc/strip.sdc`` without a mode. They then
give the functional periods and exceptions, leave ``scan_en``, ``test_mode``
and ``mbist_en`` free, so that placement and repair see shift, capture and
MBIST paths too, and give paths from ``scan_en`` and ``test_mode`` eight core
cycles, because they change only between shift cycles at 10 ns. Port budgets
follow the clock tree only when the file is read again after the tree is
built with ``::clock_tree_built`` set.
