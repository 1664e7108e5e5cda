Wehrlite-PE integration notes
=============================

The strip is one hardened block (module ``strip``) of eight PEs in a row with
a thin top level around them, and the chip places it sixteen times. Its
north edge faces the memory-tile row, its south edge the next strip, and its
east end continues the row. Inside, the west column holds the TAP, the MBIST
controller, the AHB-Lite slave and the memory stream adapters, the gaps
between PEs hold the link stages, and a 12 um channel along the north edge
carries the clock trunk and the configuration bus. The behavior at the ports
is specified in doc/interface.rst and the budgets are derived in
doc/timing.rst. These notes add what the chip needs to place, clock, reset,
constrain and test the strip.

These notes describe release 1.2: the PE of release 1.1 and the strip with
ECO 1 (MBIST status over AHB, the MBIST result cleared when a request is
taken, IDCODE 0x20008001; doc/interface.rst). The figures below come from
closing run 3 (runs/signoff_3.rst), which built the whole design and the ECO
from a clean clone and ran the whole sign-off on the PE, the released strip
and the ECO'd strip, and from the release 1.2 views made from it
(runs/release_1_2.rst). All three give SIGNOFF PASS, and the release bars
pass on the PE and the ECO'd strip. "The closing run" below means closing
run 3, and its strip figures are those of the ECO'd strip. Where release 1.1
differs, the section says so. The sources now carry ECO 1 in the RTL, so the
function described here is theirs, while the layout figures stay release
1.2's until the strip is laid out again from them.

Placement
---------

The outline is 705.888 x 142.560 um, fixed at RTL freeze. The core sits
0.54 um inside the die on every side. Coordinates below are in the strip's
own frame, with the origin at the south-west corner of the die, in R0. The
PEs stand at x = 12.528 + 86.832 k um (k = 0 to 7), y = 0.576 um, each
75.0 x 129.5 um, so gap k runs from x = 87.528 + 86.832 k to
99.360 + 86.832 k um.

Every signal pin sits on the die edge, on M4 or M6 at the west and east ends
and on M5 or M7 at the north and south edges. The positions are those of the
closing run's placed database (build/strip/final.def, which ECO 1 leaves
as it is), and the strip's abstract (LEF) is the same file as in releases
1.0 and 1.1. flow/strip/pins.tcl gives each group its region (the north edge
west of PE0's east side for ``mem_*`` and ``ahb_*``, the gap for each south
link, and the whole east or west end), so the order within a group can move
from run to run while the group stays in its region.

.. list-table::
   :header-rows: 1
   :widths: 50 10 28 12

   * - Ports
     - Edge
     - Span (um)
     - Layers
   * - ``clk``
     - north
     - x = 352.956 (middle)
     - M5
   * - ``mem_rx0_*``, ``mem_rx1_*``, ``mem_tx0_*``, ``mem_tx1_*`` (272 pins)
     - north
     - x = 0.8 to 28.0
     - M5, M7
   * - ``ahb_*`` (97 pins)
     - north
     - x = 1.0 to 87.5
     - M5, M7
   * - ``south_rx0_*``, ``south_tx0_*`` (140 pins)
     - south
     - x = 87.6 to 99.3 (gap 0)
     - M5, M7
   * - ``south_rx1_*``, ``south_tx1_*``
     - south
     - x = 261.3 to 272.9 (gap 2)
     - M5, M7
   * - ``south_rx2_*``, ``south_tx2_*``
     - south
     - x = 435.0 to 446.6 (gap 4)
     - M5, M7
   * - ``south_rx3_*``, ``south_tx3_*``
     - south
     - x = 608.6 to 620.3 (gap 6)
     - M5, M7
   * - ``east_rx0_*``, ``east_rx1_*``, ``east_tx0_*``, ``east_tx1_*`` (280 pins)
     - east
     - y = 46.3 to 116.6
     - M4, M6
   * - ``hclk``, ``scan_en``, ``tck``
     - west
     - y = 140.940, 141.132, 141.228
     - M4
   * - ``scan_in[3:0]``, ``scan_out[3:0]``, ``test_mode``, ``trst_n``
     - west
     - y = 129.4 to 130.6
     - M6
   * - ``tdi``, ``tdo``, ``tms``
     - west
     - y = 113.772, 104.848, 96.588
     - M4, M6
   * - ``rst_n``, ``hresetn``
     - west
     - y = 68.748, 68.652
     - M4

Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output
as loaded with 5 fF, so the chip should drive each input at least that
strongly and buffer each output wire near the pin.

The whole outline is a keep-out for chip cells and for chip signal wires. The
PEs block M1 to M6, the top routes signals on M2 to M7, and M8 carries the
strip's power straps from end to end. The link pins of two facing strips
therefore meet in a routing channel between the outlines, and the chip must
leave one there.

Power
-----

The supply pins are the strip's M9 straps. The bumps stand in columns on a
50 um pitch, VDD at x = 25, 125, ... 625 um and VSS at x = 75, 175, ...
675 um, with pads at y = 20, 70 and 120 um, so a strip takes 21 bumps of each
net. Under each column M9 has a band of five 2 um straps of the column's net,
4 um apart, which reaches 9 um to either side of the column's center and runs
the full core height. The chip's bumps must land on these bands, so a strip
is placed with its columns on the chip's bump grid and with VDD and VSS in
the columns above.

M8 runs east to west in 2 um straps, VDD and VSS in turn every 3 um, and
every band connects by vias to each M8 strap of its net that it crosses. M7
straps of 0.544 um, every 10.8 um for each net, join M8 to the PEs' M6 grid
and to the channels' own grid (flow/strip/pdn.tcl).

Clocks
------

``clk`` enters at the middle of the north edge and feeds a balanced trunk in
the north channel. ``hclk`` reaches only the AHB side of the bridge and
``tck`` only the TAP, both in the west column. The three are asynchronous to
each other in func, capture and mbist.

The port budgets count from the mean clock arrival at the strip's registers,
so the chip must treat that arrival as the insertion delay of the clock pin.
The table gives it for each corner, from the whole sign-off run of the
closing run (the same in every mode, with extracted parasitics and the routed
PE's timing views), with the largest offset of a port register from that mean
and the limit on it.

=======  ===========  =========  =========  =========  =========================  ============
Pin      Period (ps)  SS (ps)    TT (ps)    FF (ps)    Port registers, SS/TT/FF   Limit (ps)
=======  ===========  =========  =========  =========  =========================  ============
clk      1,250        504.4      384.1      315.3      47.4 / 42.6 / 41.3         62.5
hclk     2,500        109.8      79.5       63.9       7.9 / 8.4 / 9.2            125
tck      20,000       152.9      109.8      86.8       2.7 / 1.9 / 2.0            1,000
=======  ===========  =========  =========  =========  =========================  ============

ECO 1's route rewrote some wires of the kept clock trunk, so the mean
arrivals are 3 to 10 ps later than release 1.1's (``clk`` 499.9, 380.5 and
312.1 ps; ``hclk`` 109.3, 78.5 and 62.3 ps; ``tck`` 143.2, 103.2 and 82.0 ps,
at SS, TT and FF). A chip balanced to release 1.1 must be balanced again.

The chip balances ``clk`` so that the mean arrival in each strip lines up
with the registers at the far end of each of its links: the memory tiles at
the stream ports and the neighboring strips at the south and east links.
The insertion changes from 315 to 504 ps between FF and SS, so the balance
must hold at every corner, not only at SS. Any difference between the two
ends comes out of the link margins given under Links between strips.
``hclk`` is balanced the same way against the AHB fabric, and ``tck``, with
half a period of budget, needs no balance.

In scan shift the tester pulses ``clk``, ``hclk`` and ``tck`` in phase at
100 MHz, and the shift mode times every chain step between them on that
assumption. The chip must deliver the three clocks to the strip's pins in
phase, because a phase error at the pins comes out of the slack of these
steps. The smallest shift-mode slack between registers of two clocks is
4.28 ns (setup at SS, ``clk`` into ``hclk`` through the lockup latch
``scan_lockup_33``), and from ``scan_en``, which is timed against ``clk``,
into the ``hclk`` and ``tck`` registers it is 278.8 and 246.8 ps (hold at
FF; the second into the TAP's reset synchronizer). The second one sets what
the chip may allow. Both come from ``scripts/shift_crossings.tcl`` (``make
shift-crossings``), an sta session of our own on the sign-off netlists,
parasitics and shift constraints of release 1.2, with every PE copy on its
own netlist and the SRAM macros derated as in flat timing
(runs/flat_derate_1.rst).

``tdo`` leaves the strip from a rising-edge flop with the whole half period
for the outside. The chip's TDO pin must retime it on the falling edge of
``tck`` and drive only in Shift-IR and Shift-DR, as IEEE 1149.1 requires at
the pin.

Resets
------

Each domain has its own reset input, and the three can be asserted and
released in any order. No port accepts a transfer while the logic behind it
is in reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 32 40

   * - Input
     - Rule
     - While asserted, at the ports
     - After release
   * - ``rst_n``
     - Low for at least 8 ``clk`` cycles. It resets the PEs, the link
       stages, the stream adapters, the core side of the AHB bridge and the
       MBIST controller.
     - ``_up`` and ``_sender_up`` low, ``_tx*_valid`` and ``_rx*_credit``
       low, ``mem_rx*_ready`` and ``mem_tx*_valid`` low, every AHB access to
       a PE gets ERROR, and the TAP's MBIST_STATUS captures zero. The AHB side
       and the TAP go on.
     - The whole strip leaves reset in one cycle, four ``clk`` cycles after
       ``rst_n`` rises, with every PE halted. The up bits rise one cycle
       later, and once both up bits of a link are high its receiver returns
       two credits. The pools and scratchpads keep their contents.
   * - ``hresetn``
     - Low for at least 5 ``hclk`` cycles. It resets the AHB side of the
       bridge alone.
     - Once the reset has taken effect (Wehrlite-PE interface, section
       AHB-Lite slave), ``ahb_hreadyout`` high, ``ahb_hresp`` OKAY, and no
       transfer is taken. An access in flight on the core side is finished
       there and its answer dropped. The core ports go on.
     - Transfers are taken from the third rising edge of ``hclk`` after
       ``hresetn`` rises. The first one waits in wait states until the
       handshake with the core side is done.
   * - ``trst_n``
     - Low at power-up. It acts with ``tck`` stopped and releases on
       ``tck``.
     - The TAP is in Test-Logic-Reset with IDCODE selected, the MBIST request
       is cleared and ``tdo`` is low. A running MBIST test goes on.
     - The TAP leaves Test-Logic-Reset no earlier than the third rising edge
       of ``tck`` after ``trst_n`` rises, so ``tms`` stays high until then.

The strip can be reset alone while its neighbors run. A link across its
edge then loses the tokens in flight, and a reset of the receiving strip also
loses those in its queue, but no credit is lost and no queue overflows (see
Links between strips).

Constraints
-----------

The constraints are handed over by mode as ``sdc/strip_func.sdc``,
``strip_shift.sdc``, ``strip_capture.sdc`` and ``strip_mbist.sdc``. Each sets
``sdc_mode`` and reads ``sdc/strip.sdc``, which is arranged by clock and then
by interface. Read alone, ``sdc/strip.sdc`` is the flow's view, which also
gives paths from ``scan_en`` and ``test_mode`` eight core cycles, and it is
not a sign-off mode. Every mode has 40 ps of setup and 8 ps of hold
uncertainty, a 5% derate early and late on cells and nets, and minimum port
delays of 0.

=======  =========================  ===========  =============  ==================
Mode     Periods clk/hclk/tck (ps)  ``scan_en``  ``test_mode``  ``u_pe*/mbist_en``
=======  =========================  ===========  =============  ==================
func     1,250 / 2,500 / 20,000     0            0              0
shift    10,000, one waveform       free         1              0
capture  1,250 / 2,500 / 20,000     0            1              0
mbist    1,250 / 2,500 / 20,000     0            0              free
=======  =========================  ===========  =============  ==================

The exceptions, each with its reason in the file:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay -ignore_clock_latency`` of one period of its own
       clock (1,250, 2,500 and 20,000 ps, and 10,000 ps in shift) from
       ``rst_n``, ``hresetn`` and ``trst_n``, and no hold check
     - all
     - Asynchronous inputs, each into its own synchronizer. ``trst_n``
       reaches only the clears of the TAP reset synchronizer, which
       ``test_mode`` blocks in shift and capture.
   * - ``set_max_delay -ignore_clock_latency 1250`` between ``clk`` and
       ``hclk`` and between ``clk`` and ``tck``, both ways, and no hold check
     - func, capture, mbist
     - Every such path ends on a two-flop synchronizer or carries data that
       a synchronized handshake holds still. There are no clock groups, so
       nothing between the clocks is left unbounded.
   * - ``set_false_path -hold`` from ``hclk`` to the D pins of
       ``u_west/u_bridge``, from ``clk`` to those of ``u_west/u_ahb``, from
       ``tck`` to the MBIST request synchronizer and from ``clk`` to the TAP
       status synchronizers
     - shift
     - These functional crossings end on D pins, which capture nothing while
       ``scan_en`` is high. Chain steps arrive on scan inputs and keep both
       checks.

Port budgets
------------

The budgets are those of doc/timing.rst, section Strip port budgets, each an
input or output delay against the mean clock arrival. The figures are the
worst slack of each group in func mode, setup at SS and hold at FF, from the
timing tables of the whole sign-off run of the closing run, as
``scripts/port_slack_table.py build/signoff/strip_eco1/timing`` reads them. Those
tables give each endpoint's worst path, so an input group's figure is the
worst endpoint whose worst path starts at the group.

==============================  =====  ===========  ==========  ==========  ==========  ==========
Ports                           Clock  Budget (ps)  Setup in    Setup out   Hold in     Hold out
==============================  =====  ===========  ==========  ==========  ==========  ==========
``mem_*``                       clk    450          +225.4      +399.7      +2.1        +88.1
``south_*``                     clk    500          +90.5       +335.0      +5.9        +10.1
``east_*``                      clk    625          +25.2       +424.6      +41.0       +8.7
``ahb_*``                       hclk   1,000        +1,163.2    +1,227.7    +9.9        +57.2
``tms``, ``tdi``, ``tdo``       tck    10,000       +9,603.8    +9,712.4    +25.7       +106.5
``scan_*``, ``test_mode``       clk    625          +296.4      +319.4      +3.2        +70.3
==============================  =====  ===========  ==========  ==========  ==========  ==========

Release 1.1's figures differ by up to 21.5 ps (``mem_*`` setup out, +421.2 ps
there), since ECO 1 moved the west column's clock. Of the hold figures,
``scan_*`` hold in fell most, from +13.6 ps, and ``mem_*`` hold in was +2.7 ps
on ``mem_rx0_data[65]`` (runs/signoff_2.rst has release 1.1's table).

In shift every port has half the 10 ns period (5,000 ps). The smallest hold
slacks are on ``mem_rx1_data[12]`` into ``u_west/u_rx1`` (+2.1 ps),
``scan_in[3]`` into ``u_west/u_rx1`` (+3.2 ps) and ``south_tx1_credit`` into
``u_gap2`` (+5.9 ps), from ``port_slack_table.py --mode shift``. The clock at the far end of such
a port may lead the strip's mean arrival by no more than the hold slack plus
the far end's own clock-to-output and wire delay.

Links between strips
--------------------

Each south link joins a strip to the strip that faces its south edge, and each
east link joins it to the strip at its east end. Which link number on the far
side a link meets is the chip's choice, since the sending and receiving pins
of each link number share one span. A link is wired as follows, with no logic
and no flop on the way:

===========================  ====  ===========================
Sending strip                Dir   Receiving strip
===========================  ====  ===========================
``*_txK_valid``              ->    ``*_rxJ_valid``
``*_txK_data[65:0]``         ->    ``*_rxJ_data[65:0]``
``*_txK_sender_up``          ->    ``*_rxJ_sender_up``
``*_txK_credit``             <-    ``*_rxJ_credit``
``*_txK_up``                 <-    ``*_rxJ_up``
===========================  ====  ===========================

Four-cycle rule. A token must trigger the neighboring PE within four cycles,
so a link gains no stage. The sending strip registers the token and the
returning credit, and the receiving strip takes both into a PE without a
stage, so a token crosses exactly one stage on every link. A flop added on
the chip's wire breaks the rule and also slows the credit loop, on which the
issue rate of 1.0 depends.

Credits. Every credit counter resets to zero. A receiver owes its sender one
credit for each free entry of its two-entry queue, two after a reset, and
returns at most one a cycle, only while ``_sender_up`` is high. A sender sends
only with a credit and only while ``_up`` is high, and holds its counter at
zero while ``_up`` is low.

Reset order. Either strip may be reset alone, in any order and at any time,
provided that the core reset lasts at least four ``clk`` cycles at the link
flops of both strips. The eight-cycle rule on ``rst_n`` gives at least seven.
A reset loses the tokens in flight and, at the receiver, those in its queue,
so the far end sees a gap in the stream, never a duplicate or a token out of
order.

Margins. The two strips' internal delays on a link come from their setup
slacks, so the wire delay plus the amount by which the sender's clock is late
must stay within the sum of both budgets and both setup slacks, less the
period and the setup uncertainty. For hold, the receiver's clock may be late
by the two hold slacks plus the 8 ps of uncertainty, plus the wire's own
minimum delay. With the worst pins of the closing run (which lie on
different links, so a real link has at least this):

=====  ==============================================  ===============================
Link   Wire and late sender clock, setup at SS         Late receiver clock, hold at FF
=====  ==============================================  ===============================
South  215.5 ps (500 + 500 + 335.0 + 90.5 - 1,210)     24.0 ps plus the wire
East   489.8 ps (625 + 625 + 424.6 + 25.2 - 1,210)     57.7 ps plus the wire
=====  ==============================================  ===============================

Scan
----

The strip has four chains from ``scan_in[c]`` to ``scan_out[c]``, all at the
west end. Chain c runs east through PE chain c of PE0 to PE7, back west
through PE chain c+4 of PE7 to PE0, and picks up a quarter of the top's
flops in the west column, the gaps, the north channel and the east column on
the way. In the closing run the chains hold 8,460, 8,457, 8,446 and 8,441
flops and 132 ``DLLx1`` lockup latches: 8 at a crossing between clocks in the
west column, 4 where a ``tck`` run enters PE0, and 120 at a PE boundary. A
lockup latch adds no shift cycle.

The chain map is written by ``make chain-map`` (``scripts/chain_map.py``) from
the stitch's chain files and the final netlists of both levels, into
``build/handoff/strip/chain_map.txt`` and ``build/handoff/pe/chain_map.txt``
(another folder with ``CHAIN_MAP_OUT``). The script walks every chain through
the netlist and stops on any difference from the chain file. It is a
comma-separated text with one row for each flop and lockup latch in shift
order:

==========  ==================================================================
Column      Contents
==========  ==================================================================
chain       chain number c
position    shift position of a flop, 0 next to ``scan_in[c]``; a latch repeats
            the position of the flop before it
element     ``flop`` or ``lockup``
instance    instance name, with the PE instance in front for a PE's flop
cell        the library cell
domain      ``clk``, ``hclk`` or ``tck``, traced from the clock pin to the port
inverted    1 where the bit at ``scan_in[c]`` reaches the flop inverted
reason      for a latch, the domain crossing or partition crossing that it covers
==========  ==================================================================

For example, the first crossing of chain 0 in the closing run reads::

    0,226,flop,u_west/u_bridge/rdata_q[25]$_SDFFE_PP0P_,SDFHx1_ASAP7_75t_L,clk,0,
    0,226,lockup,scan_lockup_0,DLLx1_ASAP7_75t_R,clk,,domain crossing clk to hclk
    0,227,flop,u_west/u_ahb/hold_wdata[18]$_DFFE_PP_,SDFHx1_ASAP7_75t_L,hclk,1,

Shift. ``test_mode`` is high for the whole scan session, which holds the TAP's
asynchronous reset inactive, and ``rst_n`` and ``hresetn`` are held high.
With ``scan_en`` high the tester pulses ``clk``, ``hclk`` and ``tck`` in phase
at 100 MHz. Counted from the strip's mean clock arrival, the inputs may
change from a rising edge until 5 ns after it, and ``scan_out`` is valid from
5 ns after the edge until the next one. Every flop
drives the chain from QN, so a bit reaches ``scan_out`` after as many shifts
as the chain has flops, inverted when the last row of the chain reads 0 in
the inverted column. One load takes 8,460 shifts, or 84.6 us. Our shift
simulation (``scripts/scan_shift_sim.py``) passes all four chains on the
closing run's final netlists of both levels.

Capture. ``scan_en`` falls and settles as it would within a shift cycle, and
the capture pulses follow at the functional periods (1.25 ns on ``clk``,
2.5 ns on ``hclk`` and 20 ns on ``tck``). In capture the clocks are asynchronous as in func, so a
path between two of them is bounded for setup only. A pattern therefore
pulses one clock per capture, or masks the flops that take data from another
clock. ``scan_en`` then rises again for the unload.

MBIST
-----

MBIST runs with ``test_mode`` and ``scan_en`` low and is started through the
TAP. The instruction codes, the register lengths and fields and the sequence
that starts a test and reads its result are in doc/interface.rst, section TAP
instructions. With ECO 1, software on the chip can also follow a test and
read its result over AHB, from MBIST_STATUS (0x1820) and MBIST_FAIL (0x1824)
in the window of PE 0, without a JTAG host, and a tester tells the ECO'd
strip by its IDCODE, 0x20008001. Release 1.1 answers those offsets with
ERROR, reads IDCODE 0x10008001, and leaves the previous test's done and fail
flags in place until a new test enters RUN. Every PE must be halted first, and the pools must be
reloaded afterwards, because March C- leaves every macro at zero. On the
closing run's final netlists of both levels our MBIST simulation passes all
32 macros, with done read 2,784 core cycles after the request, against the
specification's limit of 10,000. On the ECO'd strip it also polls
MBIST_STATUS over AHB (58 reads, busy from core cycle 52 and done at 2,674)
and reads MBIST_FAIL equal to the TAP's fail flags.

Power and IR drop
-----------------

The power figures come from the workload run (full-array streaming
multiply-accumulate at 800 MHz, TT, 0.7 V). The IR analysis is static, with
ideal supplies at three points under each bump, and the specification's
3% at 1.25 times peak power is shared as 0.5% for the PE and 1.9% for the top
at the workload's power.

==========================================  ======================  ======================================
Figure                                      Value                   Run
==========================================  ======================  ======================================
Strip power, workload                       158.2 mW                strip sign-off, runs/signoff_3.rst
Eight PEs, within it                        150.2 mW (18.77 each)   PE sign-off, runs/signoff_3.rst
Top level, within it                        8.0 mW (3.5 clock)      strip sign-off, runs/signoff_3.rst
IR drop, top, bumps to PE pins              1.40% VDD (9.80 mV),    strip sign-off, runs/signoff_3.rst
                                            1.48% VSS (10.37 mV)
IR drop, PE                                 0.42% VDD (2.95 mV),    PE sign-off, runs/signoff_3.rst
                                            0.39% VSS (2.76 mV)
==========================================  ======================  ======================================

Net by net, the two drops add to 1.82% on VDD and 1.88% on VSS against 2.4%.
Scaled to 1.25 times the workload's power they reach 2.28% and 2.34%, which
leaves 0.7% of the 3% for the chip above the bumps. These sums come from our
own ``scripts/ir_hierarchy.py`` on the closing run's two sign-off reports. It
adds the worst drop of each level wherever it lies, so the sums err on the
safe side. Paths and power through the SRAMs rest on their typical-only
views, so these figures are estimates.

Open items
----------

- No sign-off item is open: signoff/pending is empty, and the release bars
  pass on the PE and the ECO'd strip (runs/release_1_2.rst).
- Hold at FF has only 2.1 ps to spare at the strip, in every mode, on
  ``mem_rx1_data[12]`` into ``u_west/u_rx1`` (see Port budgets); flat timing
  reads the same path at 1.7 ps (runs/flat_derate_1.rst). At TT and SS the
  strip's worst hold is 11.8 and 16.3 ps.
- Hold inside the PE has 0.3 ps at FF in the PE's own sign-off. Flat timing
  through every PE copy passes in all four modes, with 3.0 ps of hold at FF
  inside ``u_pe0`` (an MBIST collar address into its scratchpad macro) and
  3.7 ps across a PE boundary, from ``u_pe0/u_out0`` into ``u_west/u_tx0``
  (runs/flat_derate_1.rst).
- The strip's worst data slew at SS is 312.7 ps against 320 ps, on a net
  that ECO 1 added in the bridge.
- Sign-off's DRC reads a fifth of the strip's windows. The router's own full
  check finds 147 markers on the ECO'd strip's final database (100 on release
  1.1's), 49 of them at a cell that the ECO added, none at a PE pin, and none
  of those inside the judged windows has a deck marker near it that sign-off
  fails on (runs/signoff_3.rst).
- An output queue's ``count_two`` inverted in the load of its second entry is
  a mutant that no test can show. The ECO'd strip's mutant check leaves it as
  the one survivor of 20 control mutants (95%, against at least 70%), and the
  released strip's set it aside by rule; both pass.
- A second MBIST request while a test runs is specified, and release 1.2's
  bench does not test it. The bench of the sources does (doc/verification.rst),
  on RTL and on release 1.2's netlists.
