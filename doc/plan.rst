Wehrlite-PE design plan
=======================

Wehrlite-PE is a strip of eight triggered-instruction SIMD processing elements
(PEs) for a spatial dataflow accelerator in ASAP7. A chip tiles 16 strips, so
128 PEs. The strip sits between the memory-tile row (north) and the next strip
(south), and its outline is about 5:1. Each PE is one hardened partition,
placed eight times from west to east as ``u_pe0`` to ``u_pe7``. The top level
(``strip``) holds the link stages between the PEs, two memory stream ports,
the AHB-Lite slave that loads the instruction pools, the TAP and the MBIST
controller.

The PE follows the triggered-instruction pipeline of "Pipelining a Triggered
Processing Element" (Repetti et al., MICRO-50), with the four stages T, D, X1
and X2 of its section 5 and the effective queue status of its section 5.3. We
use no predicate prediction.

Targets
-------

========================================  ==========================================
Item                                      Target
========================================  ==========================================
Core clock ``clk``                        800 MHz (1.25 ns) at SS, 0.63 V, 100 C
Fabric clock ``hclk`` (AHB-Lite)          400 MHz (2.5 ns)
Test clock ``tck``                        50 MHz (20 ns)
Scan shift                                100 MHz, all three clocks in phase
Uncertainty                               40 ps setup, 8 ps hold
OCV derate                                5% early and late, cells and nets
Hold corners                              SS and FF
SLVT share                                at most 28% of cells at each level
Static IR drop                            3% per rail at 1.25 times peak power
Scan chains                               8 a PE, 4 in the strip, each within 2% of its level's mean
MBIST                                     all 32 macros in under 10,000 core cycles
Issue rate                                1.0 instruction a cycle in every PE in the workload
Cells                                     about 24,000 a PE and 15,000 in the top
========================================  ==========================================

Architectural state of a PE
---------------------------

=====================  ==========================================================
State                  Contents
=====================  ==========================================================
``r0`` to ``r7``       eight 64-bit registers, each two 32-bit lanes (lane 0 is bits 31:0)
``p0`` to ``p7``       eight predicate bits
``in0`` to ``in3``     input queues, two entries of 66 bits (tag in bits 65:64, data in 63:0)
``out0`` to ``out3``   output queues, two entries of 66 bits
scratchpad             4 KB, 512 words of 64 bits in two 256x64 banks (bank = word address bit 0)
pool                   ``POOL_DEPTH`` instructions (17), index 0 has the highest priority
CTRL, counters         run and count-enable bits, cycle and issue counters
=====================  ==========================================================

Every register, predicate, queue and counter is cleared by the core reset.
The pool and the scratchpad are not cleared by any reset.

Instructions
------------

An instruction has a guard, held in flops, and two 46-bit field words, one for
each lane, held in the two 32x46 SRAMs at the instruction's index.

Guard
~~~~~

=====================  ======  ===================================================
Field                  Bits    Meaning
=====================  ======  ===================================================
``valid``              1       the slot holds an instruction
``pred_care``          8       predicate bits that the guard tests
``pred_value``         8       value that each tested bit must have
``pred_set``           8       predicate bits forced to 1 when the instruction issues
``pred_clear``         8       predicate bits forced to 0 when it issues (set wins no tie; both set is a programming error, and the bit then becomes 1)
``queue_check``        4       input queues whose effective head must carry the tag below
``queue_tag``          4 x 2   tag wanted at the head of each checked queue
``deq_mask``           4       input queues dequeued by the instruction
``src0``, ``src1``     5 each  source selects
``dst``                5       destination select
``late``               1       the result comes after X2 (multiply or load), so it cannot be bypassed to the next instruction
=====================  ======  ===================================================

Source select, bits 4:3 give the kind and bits 2:0 the number:

====  =====================================================================
Kind  Operand
====  =====================================================================
0     register ``r[2:0]``
1     input queue ``in[1:0]``, data bits of its effective head (bit 2 is zero)
2     immediate: lane L takes the 32-bit immediate of field word L
3     zero
====  =====================================================================

Destination select:

====  =====================================================================
Kind  Destination
====  =====================================================================
0     none
1     register ``r[2:0]`` (both lanes)
2     output queue ``out[1:0]``, with the tag of field word 0 (bit 2 is zero)
3     predicate ``p[2:0]``, from bit 0 of lane 0's result
====  =====================================================================

Field word
~~~~~~~~~~

=======  =================================================================
Bits     Field
=======  =================================================================
5:0      opcode of the lane
37:6     32-bit immediate of the lane
39:38    output tag (field word 0 only; reserved in field word 1)
45:40    reserved, written as zero
=======  =================================================================

Operations
~~~~~~~~~~

Each lane applies its own opcode to its 32-bit lanes ``a`` (from ``src0``)
and ``b`` (from ``src1``). Shifts use ``b[4:0]``. Comparisons give 1 or 0.
Multiplies take 16-bit halves and give a 32-bit product. Reserved opcodes
give zero.

======  =========  ====================================================
Code    Name       Lane result
======  =========  ====================================================
0x00    ``pass``   ``a``
0x01    ``add``    ``a + b``
0x02    ``sub``    ``a - b``
0x03    ``and``    ``a & b``
0x04    ``or``     ``a | b``
0x05    ``xor``    ``a ^ b``
0x08    ``sll``    ``a << b[4:0]``
0x09    ``srl``    ``a >> b[4:0]``, logical
0x0a    ``sra``    ``a >>> b[4:0]``, arithmetic
0x0c    ``clz``    leading zeros of ``a`` (32 for zero)
0x0d    ``ctz``    trailing zeros of ``a`` (32 for zero)
0x10    ``eq``     ``a == b``
0x11    ``ne``     ``a != b``
0x12    ``ltu``    ``a < b``, unsigned
0x13    ``lt``     ``a < b``, signed
0x14    ``geu``    ``a >= b``, unsigned
0x15    ``ge``     ``a >= b``, signed
0x18    ``mul``    ``a[15:0] * b[15:0]``, unsigned
0x19    ``mulh``   ``a[31:16] * b[31:16]``, unsigned
0x1a    ``muls``   ``a[15:0] * b[15:0]``, signed
0x20    ``ld``     memory: load (lane 0 only, reserved in lane 1)
0x21    ``st``     memory: store (lane 0 only, reserved in lane 1)
======  =========  ====================================================

When lane 0's opcode is ``ld`` or ``st`` the instruction is a memory
instruction and lane 1's opcode is ignored. The word address is bits 8:0 of
``a0 + imm0``, lane 0 of ``src0`` plus lane 0's immediate. ``ld`` writes the
64-bit word to the destination. ``st`` writes the 64-bit ``src1`` to the word
and should have no destination. A ``st`` with a destination writes nothing
there, but T cannot see the opcode, so its destination still counts as a
pending predicate or an output-queue entry while it is in flight.

``late`` must be set on every instruction with a multiply in either lane and
on every ``ld``. With ``late`` clear on such an instruction, the next
instruction that reads its destination register gets an undefined value. The
generator of test programs never does this.

Pipeline
--------

======  ==================================================================
Stage   Work
======  ==================================================================
T       evaluate every guard, pick the winner, apply its predicate update, count its dequeues and enqueues, address the field SRAMs
D       read the field SRAMs, dequeue input queues, read registers, queue heads and immediates
X1      ALU, shifter, zero counts, first half of each multiply, scratchpad address and store
X2      finish the multiply, take the scratchpad read data, write the register, output queue or predicate
======  ==================================================================

The pipeline never stalls after T. An instruction issued in cycle n is in D in
cycle n+1, X1 in n+2 and X2 in n+3, and its result is written at the end of
n+3. A ``st`` writes the scratchpad at the end of X1 and a ``ld`` reads it in
X1, so a ``ld`` issued one cycle after a ``st`` to the same word sees the new
data.

Bypass. A result of an instruction with ``late`` clear is forwarded from X2
to the next instruction's X1. Every result, late or not, is forwarded from
the register write port into D. So a consumer issued one cycle after its
producer gets the value unless the producer is late, and a consumer issued two
or more cycles later always gets it.

Readiness and the pick
~~~~~~~~~~~~~~~~~~~~~~

In every cycle T works from the architectural state at the start of the cycle
and from the instructions in D, X1 and X2.

Effective input queue. For each input queue, the effective count is its
occupancy less one if the instruction in D dequeues it, and the effective head
is the second entry in that case and the first entry otherwise. A token that
arrives in this cycle is not seen until the next.

Effective output queue. For each output queue, the effective occupancy is its
occupancy plus the number of instructions in D, X1 and X2 that write it. A
token that leaves on the link in this cycle is counted until the next.

Pending predicates. A predicate bit is pending while an instruction in D, X1 or
X2 has it as destination.

For instruction i:

- ``touch_i`` is ``pred_care | pred_set | pred_clear`` together with the bit
  of a predicate destination.
- ``pending_i`` is true when ``touch_i`` has a pending bit.
- ``queues_ok_i`` is true when every queue in ``queue_check | deq_mask``, and
  every input queue named by a source, has an effective count of at least one,
  every queue in ``queue_check`` has the wanted tag at its effective head, and
  an output-queue destination has an effective occupancy below two.
- ``match_i`` is true when ``(predicates ^ pred_value) & pred_care`` is zero.
- ``candidate_i`` is ``valid & queues_ok & (match | pending)``.

The winner is the candidate with the lowest index. It issues when CTRL.run
is set, its ``pending`` is false, and neither source register is the
destination register of a late instruction issued in the previous cycle. If
the winner cannot issue, nothing issues in that cycle, even when a
lower-priority candidate could. The guards alone pick the winner, so a
lower-priority instruction never overtakes one whose guard is true or whose
guard waits for a predicate in flight. Predicate writes therefore land in
program order, and a datapath write and a T update never meet on one bit.
Note that an instruction with a predicate destination touches that bit, so
it cannot issue again until its own write has landed three cycles later. If
its guard stays true meanwhile it wins the pick and holds back every
lower-priority instruction, so a program should clear its guard in the
predicate update.

When the winner issues, its ``pred_set`` and ``pred_clear`` take effect at the
end of T, its dequeues at the end of D and its result at the end of X2.

Example: M (index 2, guard ``p1p0 = 00``) is ``r2 = r0 mul r1`` with
``p0`` set, H (index 0, guard ``p1p0 = 01``) is ``r3 = r3 add r2`` with
``p1`` set, and L (index 1, guard ``p0 = 1``) is ``r2 = 0``. M issues in cycle
0. In cycle 1 H and L are both candidates, H wins but waits one cycle for the
product, and L does not overtake. H issues in cycle 2 and L in cycle 3, so
``r3`` gets the product.

Queues and links
----------------

An output queue sends its head when it is not empty, its credit counter is
above zero and the far end is up (``outN_up``). Sending takes the entry and a
credit. ``outN_valid`` and ``outN_data`` come from flops, so a token enqueued at
the end of cycle 0 is on the PE's port in cycle 1.

An input queue takes a token in every cycle that ``inN_valid`` is high. The
sender never sends without a credit, so the queue never overflows.

Credits. Every credit counter resets to zero. A receiver owes its sender one
credit for every free entry, two after reset. It returns at most one a cycle
on ``inN_credit``, a flop, and only while the sender is up (``inN_up``). The
credit for a dequeue leaves in the cycle in which the dequeuing instruction is
in D, unless earlier credits are still owed. While ``inN_up`` is low the
receiver returns nothing and keeps count. While ``outN_up`` is low the sender
holds its counter at zero and sends nothing.

Lanes. Four lanes run along the strip:

====  =========  ==================================================================
Lane  Direction  Path
====  =========  ==================================================================
A     east       ``mem_rx0`` into PE0 ``in0``, PE k ``out1`` to PE k+1 ``in0``, PE7 ``out1`` to ``east_tx0``
B     west       ``east_rx0`` into PE7 ``in1``, PE k ``out0`` to PE k-1 ``in1``, PE0 ``out0`` to ``mem_tx0``
C     east       ``mem_rx1`` into PE0 ``in2``, PE k ``out3`` to PE k+1 ``in2``, PE7 ``out3`` to ``east_tx1``
D     west       ``east_rx1`` into PE7 ``in3``, PE k ``out2`` to PE k-1 ``in3``, PE0 ``out2`` to ``mem_tx1``
====  =========  ==================================================================

The four south links break lanes C and D in the gaps after PE0, PE2, PE4 and
PE6:

==========  ==============================  ==============================
Gap         Leaves the strip                Enters the strip
==========  ==============================  ==============================
0 (PE0-1)   PE0 ``out3`` as ``south_tx0``   ``south_rx0`` into PE1 ``in2``
2 (PE2-3)   PE3 ``out2`` as ``south_tx1``   ``south_rx1`` into PE2 ``in3``
4 (PE4-5)   PE4 ``out3`` as ``south_tx2``   ``south_rx2`` into PE5 ``in2``
6 (PE6-7)   PE7 ``out2`` as ``south_tx3``   ``south_rx3`` into PE6 ``in3``
==========  ==============================  ==============================

Every queue is used once: 24 links inside the strip and 8 each way at the
edges.

Link stages. A link between two PEs has one top-level flop stage for the data
and valid and one for the credit, in the gap between them. A token enqueued at
the end of cycle 0 is on the sender's port in cycle 1, in the link stage in
cycle 2, in the receiver's queue at the end of cycle 2, and can trigger an
instruction in cycle 3. Across a strip edge the sending strip registers the
data and the returning credit, and the receiving strip takes the data into a
PE and sends the PE's credit out without a stage. A token thus crosses one
stage on every link.

Up bits. Each link across the strip edge carries two registered bits. ``_up``
goes from the receiving strip to the sender and is high while the receiver's
core is out of reset. ``_sender_up`` goes from the sender to the receiver and
is high while the sender's core is out of reset. Each strip registers both on
the way in and on the way out, and the PE sees them as ``outN_up`` and
``inN_up``. Links inside the strip and from the memory adapters tie both
high, since both ends share the core reset.

With both bits, a reset at either end of a cross-strip link loses no credit
and overflows no queue. A reset of the sender clears its counter and its link
stage. The receiver sees ``_sender_up`` fall, stops returning credits and
keeps count of the free entries. When the sender comes back the receiver
returns one credit for each free entry. A reset of the receiver empties its
queue and drops ``_up``, so the sender holds its counter at zero, and the
receiver then returns two credits.

This holds only if the core reset lasts at least four ``clk`` cycles at the
link flops of both strips. A shorter reset leaves a credit or a token in
flight that the other end counts again, and the queue overflows by one. The
eight-cycle rule on ``rst_n`` gives at least seven. A reset loses the tokens in
flight, and a receiver reset also loses the tokens in its queue. The far end
sees a gap in the stream, never a duplicate or a token out of order. Both
link protocols (the credit link with its up bits and the AHB bridge with its
handshakes) are model-checked in Murphi (``make model``, model/murphi/).

Rate. The credit loop takes 5 + w cycles, where w is the wait from a token
being visible to the issue of the instruction that dequeues it: the token
leaves the sender in cycle 1, triggers in cycle 3 + w, its credit leaves in D
in cycle 4 + w, passes the link stage, and the counter is up at the end of
cycle 5 + w. Two credits carry 2/(5 + w) tokens a cycle. With four
instructions on each token a PE needs a token every four cycles, so it keeps
issuing in every cycle for w up to 3.

Memory stream ports. The top adapts each valid/ready stream port to a credit
link with a registered two-entry skid buffer, so every stream port signal is
driven or captured by a flop. A transfer takes place in a cycle where valid
and ready are both high. Tokens keep their order.

Configuration
-------------

The AHB-Lite slave (``hclk``) hands each transfer to the core side through a
request and acknowledge handshake with two-flop synchronizers. The address,
write data and the write bit are held stable while the request is high. The
core side drives a pipelined configuration bus to the eight PEs and takes the
answer back. Each PE has a configuration port that reads and writes its guard
store, field SRAMs, scratchpad, control register, counters, predicates and
registers (doc/interface.rst, section Register map).

Single-port macros. A field SRAM and a scratchpad bank have one port, used by
the running pipeline. The pool and the scratchpad are therefore opened to the
configuration port only while the PE is halted (CTRL.run clear) and drained
(no instruction in D, X1 or X2). An access to them in a running PE gets an
ERROR response. A macro word is wider than an AHB transfer, so the
configuration port assembles it in a write-assembly register: a write to the
low beat is held there, and a write to the high beat of the same word commits
both halves in one macro write. A high beat that does not follow the low beat
of the same word gets ERROR and writes nothing. Every transfer must be 32
bits wide, and a narrower one gets ERROR.

Counters. The cycle counter counts every cycle and the issue counter every
issued instruction while CTRL.count is set. Both start and stop in the same
cycle, so the issue rate is the ratio of the two values read after the stop.
The issue counter adds an instruction in the cycle after its issue.

Reset
-----

There are three reset domains, each with its own input.

``rst_n`` (core). It enters the ``clk`` domain through a two-flop synchronizer
and then travels as a pipelined synchronous reset of the same depth to every
PE and link stage, so the whole strip leaves reset in one cycle. A core reset
alone clears every PE's pipeline, registers, predicates, queues, credit
counters and control register (so the PEs come up halted), the link stages,
the stream adapters, the core side of the AHB bridge and the MBIST controller.
It keeps the pools and the scratchpads, so a ``st`` in X1 at the edge where
the reset reaches the PE still writes its word. While it is asserted the strip
drives ``_up`` and ``_sender_up`` low, the stream ports drive ``ready`` and
``valid`` low, and the AHB slave answers every access to a PE with ERROR. The
synchronizer and pipeline take four ``clk`` cycles from ``rst_n`` to the
PEs, so the input must be held low for at least eight ``clk`` cycles.

``hresetn`` (fabric). It enters the ``hclk`` domain through a two-flop
synchronizer and resets the AHB side of the bridge alone. Once it has taken
effect (Wehrlite-PE interface, section AHB-Lite slave) the slave drives
``hreadyout`` high and ``hresp`` OKAY and takes no transfer.
An access that was in flight on the core side is finished there and its
answer is dropped. After its reset the AHB side holds the first access in wait
states until a link handshake with the core side is done. The core side
acknowledges that handshake only once it is idle and sees the request low, so
no old answer can reach a new access. The AHB side does the same when it sees
the core side go down: a transfer in wait states gets ERROR at once, and the
next one waits for a new handshake. After its own reset the core side serves
no request until it has acknowledged a link handshake. The synchronized
``hresetn`` must last at least four ``hclk`` cycles and the core reset at
least six ``clk`` cycles at the bridge, so ``hresetn`` must be held low for at
least five ``hclk`` cycles.

``trst_n`` (TAP). It resets the TAP state machine, the instruction register
and the MBIST request asynchronously, with ``tck`` stopped, through a
synchronizer that asserts at once and releases on ``tck``. These flops are
``DFFASRHQNx1`` cells behind a scan multiplexer. ``trst_n`` must be low at
power-up. A TAP reset alone does not stop a running MBIST test.

A core reset does not reset the AHB side, and the AHB side answers with ERROR
until the core side is out of reset. An access whose core side is reset while
it waits also gets ERROR.

Test
----

Every flop is a scan flop, and every clock gate takes ``scan_en`` as its test
enable. ``test_mode`` holds the TAP's asynchronous reset inactive and lets
scan control it. Scan flops are swapped in by our own odb script after the
floorplan, and chains are stitched by placement after global placement. Each
PE has eight chains of equal length. The strip has four chains, ``scan_in[c]``
to ``scan_out[c]``. Chain c enters at the west end, runs east through PE
chain c of PE0 to PE7, and comes back west through PE chain c+4 of PE7 to PE0,
picking up a quarter of the top's flops, ordered by clock domain, in the gaps
and channels that it passes. A ``DLLx1`` lockup latch sits wherever a chain
crosses a clock domain or a partition boundary. In shift the tester pulses
``clk``, ``hclk`` and ``tck`` in phase at 100 MHz.

MBIST. Each macro sits in a wrapper with a collar that takes the macro's port
while ``mbist_en`` is high, compares read data with the expected background
one cycle after the read, and keeps a sticky fail flag. The controller in the
top runs March C- on all 32 macros at once:
``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}``, ten
operations for each of 256 addresses. A 32-word macro takes part only at
addresses 0 to 31, so it sees the same March C- over its own range. The run
takes about 2,600 core cycles. The controller starts on a core-domain arm bit,
which is set by a rising edge of the synchronized TAP request and cleared by
``rst_n``, and only when all eight PEs are halted and the configuration bus is
idle. A request while a PE runs is refused and flagged. AHB accesses to any PE
get ERROR while the test runs. March C- leaves the field SRAMs and scratchpads
at zero, so the pools are reloaded afterwards.

Clocking
--------

``clk`` enters at the middle of the north edge and feeds a balanced trunk in
the north channel with a tap for every PE and gap, so that every register on
a port path lies within 62 ps (5% of the period) of the mean arrival. A PE
sees only ``clk``. ``hclk`` reaches only the AHB side of the bridge in the
west column, and ``tck`` only the TAP. The three clocks are asynchronous to
each other in func, capture and mbist, and share one 10 ns waveform in shift.

=======  =========  =======  ======================================================
Mode     scan_en    test     MBIST enable
=======  =========  =======  ======================================================
func     0          0        0
shift    free       1        0
capture  0          1        0
mbist    0          0        1
=======  =========  =======  ======================================================

Floorplan
---------

The PE holds two 256x64 macros (16.72 x 42.0 um) and two 32x46 macros
(6.08 x 11.2 um), 1,540 um2 of macros. Before the first synthesis we
estimated 3,300 um2 of cells and a PE of about 70 x 128 um at 54%
utilization (cells, taps and macros over the core, after detailed placement
of the scan netlist). The measured outline is below. The scratchpad macros stand at the south corners,
the west one mirrored (MY) and the east one in R0, so that their pin edges
face the load/store unit between them. The field SRAMs sit near the middle
under the scheduler. Input and output queues lie along the west and east edges
by lane, and the configuration and MBIST logic under the north edge.

Pool depth. The specification allows 16 to 32 instructions, set from the
first cell count to come nearest 24,000 placed cells a PE. Placement of the
scan netlist at several depths gave 23,446 cells at 16, 23,814 at 17, 24,637
at 18, 26,834 at 24 and 30,303 at 32 (runs/pe_pool_depth.rst), about 420
cells a guard, so ``POOL_DEPTH`` is 17. The T loop kept between 190 and 290 ps
of slack at every depth, and the worst paths are the token inputs into the
per-guard terms.

Outline. At depth 17 the PE places 3,460 um2 of cells and taps beside
1,541 um2 of SRAMs. At 54% that needs a core of about 9,260 um2, and keeping
the strip near 5:1 gives a PE of 75.0 x 129.5 um (runs/pe_floorplan.rst).

The strip core is a 12 um west column (TAP, MBIST controller, AHB slave,
stream adapters, reset synchronizers), eight PEs with seven 12 um gaps, a
10 um east column for the east link stages, and a 12 um north channel along
the whole length: about 706 x 141.5 um, or 5.0:1. The north channel is the only
path along the strip for top-level wires, because the PEs block M1 to M6 and
M7 runs north to south. It carries the clock trunk, ``scan_en``,
``test_mode``, the pipelined reset, the configuration and MBIST buses and the
top chains. The outline was fixed at RTL freeze from the measured area.

RTL freeze
----------

The RTL is frozen as of the commit that adds this section. Its files are
the same as at the commit that set ``POOL_DEPTH`` to 17, and the first full
pass of both levels to GDS called for no change to them. The PE signs off
(runs/pe_signoff_1.rst), and every miss of the strip's run lies in layout,
constraints or configuration (runs/strip_route_3.rst). A later RTL change
needs a reason from a report, a review finding or a failing test, and is
listed here with it.

The outline built from the frozen RTL:

=======  ==================  ==========  =====================================================
Level    Die (um)            Area (um2)  Basis
=======  ==================  ==========  =====================================================
PE       75.000 x 129.500    9,712.5     54.0% utilization after detailed placement of the
                                         scan netlist (runs/pe_place_5.rst)
Strip    705.888 x 142.560   100,631     eight PEs with a west column of 11.99 um, seven gaps
                                         of 11.83 um, an east column of 10.00 um and a north
                                         channel of 11.94 um (runs/strip_route_3.rst)
=======  ==================  ==========  =====================================================

The PE's core sits 1.08 um inside its die and the strip's 0.54 um. The
strip's aspect ratio is 4.95:1.

Power. The PE routes on M1 to M6, with its grid up to M6 and M5 straps over
the macros' M4 rails. The top routes signals up to M7. M7 straps join the PEs'
M6 grid to M8 and M9, fed from bumps on a 50 um pitch. The IR budget of 3% at
1.25 times peak power is 2.4% at the power of the peak workload; we give 0.5%
to the PE and 1.9% to the top, since the two add. Each 256x64 macro counts as
3.0 mW and each 32x46 as 0.6 mW.

The bumps stand in columns 50 um apart, VDD at x = 25 um and then VSS and
VDD in turn, with pads at y = 20, 70 and 120 um. M8 and M9 carry only
power, so they are dense. M8 runs east to west in 2 um straps, VDD and VSS
alternating every 3 um. Under each bump column M9 has a band of five 2 um
straps of the column's net, 4 um apart, so that the bump's current reaches
M8 close to the pad. Both layers stop at 2 um straps because pdngen takes
no wider ones, and at that width the design rules want 1 um between them.
