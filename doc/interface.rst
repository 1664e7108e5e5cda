Wehrlite-PE interface
=====================

This document gives what is seen at the strip's ports and registers. The
instruction set, pipeline and readiness rules are in doc/plan.rst. Every
number that a test needs is here or there, once.

Strip ports
-----------

All budgets are against the clock named, counted from the mean clock arrival
at the registers. Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded
with 5 fF. In shift mode every port has half the 10 ns shift period.

Clocks and resets
~~~~~~~~~~~~~~~~~

===========  ===  =====================================================
Port         Dir  Function
===========  ===  =====================================================
``clk``      in   core clock, 800 MHz, enters at the middle of the north edge
``rst_n``    in   core reset, asynchronous input, low for at least 8 ``clk`` cycles
``hclk``     in   AHB clock, 400 MHz, west end
``hresetn``  in   AHB reset, asynchronous input, low for at least 5 ``hclk`` cycles
===========  ===  =====================================================

Memory streams (north edge, west end, 450 ps against ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ===  ===============================================
Port                       Dir  Function
=========================  ===  ===============================================
``mem_rx0_valid``          in   token offered to lane A (PE0 ``in0``)
``mem_rx0_data[65:0]``     in   tag in bits 65:64, data in 63:0
``mem_rx0_ready``          out  token taken when valid and ready are high
``mem_rx1_*``              --   the same for lane C (PE0 ``in2``)
``mem_tx0_valid``          out  token from lane B (PE0 ``out0``)
``mem_tx0_data[65:0]``     out  tag and data
``mem_tx0_ready``          in   token taken when valid and ready are high
``mem_tx1_*``              --   the same for lane D (PE0 ``out2``)
=========================  ===  ===============================================

``valid`` may not depend on ``ready``. A sender that raises ``valid`` need not
hold it, since every cycle with both high is one transfer. While the core is
in reset both ``mem_rx*_ready`` and ``mem_tx*_valid`` are low.

South links (500 ps) and east links (625 ps) against ``clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each link has the same five signals. ``south_rxK`` and ``south_txK`` sit
under gap 2K, and ``east_rx0``, ``east_tx0`` (lanes B and A) and ``east_rx1``,
``east_tx1`` (lanes D and C) at the east end.

===========================  ===  =================================================
Port                         Dir  Function
===========================  ===  =================================================
``*_txK_valid``              out  a token is sent in this cycle (registered)
``*_txK_data[65:0]``         out  the token (registered)
``*_txK_credit``             in   one credit returned in this cycle; registered on entry
``*_txK_up``                 in   the far receiver is out of reset; registered on entry
``*_txK_sender_up``          out  this strip's core is out of reset (registered)
``*_rxK_valid``              in   a token arrives; taken into the PE's input queue without a stage
``*_rxK_data[65:0]``         in   the token
``*_rxK_credit``             out  one credit returned, straight from the PE's flop
``*_rxK_up``                 out  this strip's core is out of reset (registered)
``*_rxK_sender_up``          in   the far sender is out of reset; registered on entry
===========================  ===  =================================================

A sender sends only with a credit and only while ``_up`` is high, and holds
its credit counter at zero while ``_up`` is low. A receiver returns credits
only while ``_sender_up`` is high, one for each free entry of its two-entry
queue, at most one a cycle. After a reset of either end the receiver returns
two credits, or one for each free entry, once both up bits are high.

AHB-Lite slave (north edge, 1.0 ns against ``hclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ===  ====================================================
Port                     Dir  Function
=======================  ===  ====================================================
``ahb_hsel``             in   slave select
``ahb_haddr[15:0]``      in   byte address; bits 15:13 select PE0 to PE7
``ahb_htrans[1:0]``      in   IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``           in   write
``ahb_hsize[2:0]``       in   must be 2 (32 bits), or the transfer gets ERROR
``ahb_hburst[2:0]``      in   not used: every beat is handled alone
``ahb_hprot[3:0]``       in   not used
``ahb_hwdata[31:0]``     in   write data
``ahb_hready``           in   previous transfer complete
``ahb_hreadyout``        out  low for wait states
``ahb_hresp``            out  OKAY (0) or ERROR (1), ERROR in two cycles
``ahb_hrdata[31:0]``     out  read data
=======================  ===  ====================================================

A NONSEQ or SEQ transfer with ``hsel`` and ``hready`` high is taken. IDLE and
BUSY get a zero-wait OKAY. A transfer with ``hsize`` other than 2 or
``haddr[1:0]`` other than zero gets ERROR at once. Every other transfer is
passed to the core side, and the data phase waits until the core side
answers. The reset is asserted through the same two-flop synchronizer that
releases it, so it takes effect at the third rising edge of ``hclk`` after
``hresetn`` falls, and the slave runs on until then. From that edge
``hreadyout`` is high with OKAY and no transfer is taken. The slave leaves
reset on the second rising edge of ``hclk`` after ``hresetn`` rises and takes
transfers from the next edge on. A transfer before that is ignored, as during
reset.

JTAG (west end, half a ``tck`` period)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ===  ===========================================================
Port         Dir  Function
===========  ===  ===========================================================
``tck``      in   test clock, 50 MHz
``tms``      in   mode select, sampled on the rising edge
``tdi``      in   data in, sampled on the rising edge
``tdo``      out  data out from a rising-edge flop (see below)
``trst_n``   in   asynchronous TAP reset, low at power-up
===========  ===  ===========================================================

``tdo`` changes on the rising edge of ``tck`` that shifts the selected
register, and carries the register's new bit 0, so that the bit that IEEE
1149.1 puts on the pin after falling edge k is already on ``tdo`` after rising
edge k. The TAP leaves Test-Logic-Reset no earlier than the third rising edge of
``tck`` after ``trst_n`` rises, because the reset is released through a
two-flop synchronizer, so the host keeps ``tms`` high until then. The chip's TDO pin must retime ``tdo`` on the falling edge of ``tck``
and drive it only in Shift-IR and Shift-DR, as IEEE 1149.1 requires at the
pin. With that flop, bit 0 of the captured register is sampled by the host on
the first rising edge in Shift-DR, as for any 1149.1 device.

Scan (west end)
~~~~~~~~~~~~~~~

=================  ===  =====================================================
Port               Dir  Function
=================  ===  =====================================================
``scan_en``        in   shift enable; also the test enable of every clock gate
``test_mode``      in   high in shift and capture
``scan_in[3:0]``   in   chain inputs
``scan_out[3:0]``  out  chain outputs
=================  ===  =====================================================

TAP instructions
----------------

The TAP has a 4-bit instruction register and no boundary register. Every
register shifts least significant bit first, so the bit on ``tdi`` enters at
the top of the selected register and bit 0 leaves on ``tdo``. Capture-IR
loads ``0101``, and Test-Logic-Reset, reached by ``trst_n`` or by five
``tck`` cycles with ``tms`` high, loads IDCODE. The four data registers share
one 35-bit shift register, whose length follows the instruction. The codes
and lengths below are those of ``rtl/jtag_tap.v``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 32 32

   * - Code
     - Instruction
     - Length
     - Capture-DR loads
     - Update-DR
   * - 0001
     - IDCODE
     - 32
     - ``0x20008001``
     - no effect
   * - 1000
     - MBIST_CTRL
     - 1
     - the MBIST request as it stands
     - bit 0 becomes the MBIST request
   * - 1001
     - MBIST_STATUS
     - 35
     - the MBIST status, each bit through a two-flop synchronizer on ``tck``
     - no effect
   * - any other (0000, 1111 among them)
     - BYPASS
     - 1
     - 0
     - no effect

IDCODE fields:

=======  ========  ====================================
Bits     Value     Field
=======  ========  ====================================
31:28    0x2       version
27:12    0x0008    part number
11:1     0x000     manufacturer
0        1         fixed by IEEE 1149.1
=======  ========  ====================================

MBIST_STATUS fields:

=======  ============================================================
Bits     Meaning
=======  ============================================================
0        busy: the test is running
1        done: the last test has finished
2        refused: the last request came while a PE was running
34:3     fail flags, PE k macro m at bit 3 + 4k + m
=======  ============================================================

Macro m: 0 is scratchpad bank 0 (west), 1 is scratchpad bank 1 (east), 2 is
field SRAM 0 (lane 0) and 3 is field SRAM 1 (lane 1). A flag is set when any
read of that macro gave a wrong bit, and is valid once done is set. A core
reset clears the whole status, and a TAP reset (``trst_n``, or
Test-Logic-Reset reached by ``tms``) clears only the request.

Done, refused and the fail flags are cleared when the controller takes a
request, so nothing of an earlier request is left in the status of a new one.
Busy rises later, when the test itself starts, and a refused request sets
refused at that point instead. Counted in rising edges of ``clk`` after the
rising ``tck`` edge that leaves Update-DR and sets the request, a request goes
through these steps:

=========  ================================================================
clk edge   Step
=========  ================================================================
1 and 2    the request passes the two-flop synchronizer
3          the controller sees its rising edge and sets the arm bit
4          the controller takes the arm bit and claims the configuration bus, and done, refused and the fail flags clear
22         once the halted flags have settled, busy rises and the test starts, or refused is set
=========  ================================================================

From edge 4 on, the status therefore belongs to the new request. On silicon a
``tck`` edge that comes just before a ``clk`` edge can cost the synchronizer
one more edge, so every step may come one edge later. Edge 22 also comes later
when an AHB access is on the core side as the controller claims the bus,
because the controller gets the bus only between accesses. The TAP cannot
capture the status that early, because MBIST_STATUS must be loaded first. The
fastest sequence (Update-DR, Select-DR, Select-IR, the instruction, Update-IR,
Select-DR, Capture-DR) captures 11 ``tck`` cycles after the request is set,
and what it captures was sampled by the synchronizers two cycles before, long
after edge 22. Over AHB the status can be read within the first few cycles
(see Register map).

Running MBIST
~~~~~~~~~~~~~

1. Halt every PE: write CTRL with run clear in each PE window and wait until
   STATUS bit 0 (halted) reads 1.
2. Load MBIST_CTRL and shift a 1 into it. The request is set at Update-DR,
   and its rising edge, synchronized to ``clk``, arms the controller. The
   captured bit shows the request as it stood, and if it was already 1, shift
   a 0 through Update-DR first.
3. Load MBIST_STATUS and repeat Capture-DR and Shift-DR until bit 1 (done)
   reads 1. A poll may shift only bits 2:0 and leave through Exit1-DR.
4. Shift all 35 bits. The test passed when bits 2:0 read ``010`` (done, not
   busy, not refused) and bits 34:3 read zero. With refused set, a PE was
   running and no test took place.
5. Shift a 0 into MBIST_CTRL, so that the next test can start, and reload the
   pools, since March C- leaves every macro at zero.

Software on the AHB side can follow a test that the TAP started, in place of
steps 3 and 4, by polling MBIST_STATUS in PE0's window until done reads 1 and
then reading MBIST_FAIL (see Register map).

A core reset clears the arm bit, so a request that was left high starts no
test after the reset. The controller itself takes 2,560 cycles for the March
operations, 16 for the halted flags to settle and 32 to drain the fail flags.
The synchronizers in both directions and the polling add the rest. On the
final netlists of closing run 3 (runs/signoff_3.rst), our MBIST simulation
(``scripts/mbist_netlist_sim.py``) saw done 2,784 core cycles after the
Update-DR that set the request, with all 32 macros passing, as on those of
closing runs 1 and 2. It runs ``tck`` at
50 MHz and polls every eight ``tck`` cycles (128 core cycles), so up to 128 of
those cycles are polling.

Register map
------------

Each PE has an 8 KB window at ``0x2000 * k``. Offsets within the window:

===============  ============  ===  ===================================================
Offset           Name          Acc  Contents
===============  ============  ===  ===================================================
0x0000-0x0FFF    SPAD          RW   scratchpad word ``offset[11:3]``; ``offset[2]`` 0 is bits 31:0, 1 is bits 63:32
0x1000-0x11FF    FIELD         RW   field word ``offset[3]`` of instruction ``offset[8:4]``; ``offset[2]`` 0 is bits 31:0, 1 is bits 45:32 in data bits 13:0
0x1400-0x15FF    GUARD         RW   guard of instruction ``offset[8:4]``, word ``offset[3:2]`` (table below)
0x1800           CTRL          RW   bit 0 run, bit 1 count, bit 2 clear counters (reads 0)
0x1804           STATUS        RO   bit 0 halted (run clear and no instruction in D, X1 or X2)
0x1808           CYCLES        RO   cycles with CTRL.count set
0x180C           ISSUED        RO   instructions issued with CTRL.count set
0x1810           PRED          RO   bits 7:0: predicates
0x1820           MBIST_STATUS  RO   PE0 only: bit 0 busy, bit 1 done, bit 2 refused, bits 31:3 zero
0x1824           MBIST_FAIL    RO   PE0 only: bit 4k + m is the fail flag of PE k, macro m
0x1C00-0x1C3F    REG           RO   register ``offset[5:3]``; ``offset[2]`` 0 is bits 31:0, 1 is bits 63:32
===============  ============  ===  ===================================================

Guard words:

====  ====================================================================
Word  Bits
====  ====================================================================
0     7:0 ``pred_care``, 15:8 ``pred_value``, 23:16 ``pred_set``, 31:24 ``pred_clear``
1     3:0 ``queue_check``, 11:4 ``queue_tag`` (queue q in bits 5+2q:4+2q), 15:12 ``deq_mask``, 20:16 ``src0``, 25:21 ``src1``, 30:26 ``dst``, 31 ``late``
2     0 ``valid``; bits 31:1 read as zero and are ignored on write
====  ====================================================================

Unused bits of FIELD high beats read as zero and are ignored on write. Every
register resets to zero. The ERROR cases of a PE access, in order of
precedence:

1. the core is in reset, or the MBIST controller holds the configuration bus
   (except for reads of MBIST_STATUS and MBIST_FAIL);
2. an offset outside the table, guard word 3, a guard index at or above
   ``POOL_DEPTH``, or a write to a read-only register (FIELD words exist for
   all 32 indices, whatever ``POOL_DEPTH`` is);
3. SPAD, FIELD or GUARD while the PE is not halted;
4. a write to the high beat of SPAD or FIELD that does not follow the low beat
   of the same word.

A transfer that gets ERROR changes nothing, except that an access whose
core side is reset just after it took effect can still get ERROR.

Write assembly. A write to the low beat of a SPAD or FIELD word is held in the
PE's write-assembly register with its word address, and is acknowledged with
OKAY. A write to the high beat of the same word then writes the whole word to
the macro and empties the register. Reads and other writes in between leave
the register as it is. A new low beat replaces the one held. The core reset
empties it.

MBIST status words. MBIST_STATUS and MBIST_FAIL exist in PE0's window only,
and the same offsets in the windows of PE1 to PE7 are outside the table. They
hold bits 2:0 and bits 34:3 of the TAP's MBIST_STATUS register, read from the
MBIST controller's own registers with no synchronizer. The configuration
bridge answers them itself on the core side, with no cycle on the
configuration bus, so they answer while the controller holds the bus and while
PEs run, and software can poll a test that the TAP started. A write to either
word gets ERROR and changes nothing.

A read returns the status as it stands when the core side takes the read. An
access reaches the core side one hclk edge after the edge that ends its
address phase (later while the slave is still finishing the handshake of the
access before), and the core side takes it at the third rising edge of ``clk``
after that, behind a two-flop synchronizer (an edge later when the
synchronizer needs it). A read taken at ``clk`` edge 4 after the Update-DR
that sets a request, or earlier, returns the old status, and one taken from
edge 5 on returns the new request's (see MBIST_STATUS fields). A read whose
address phase comes one hclk cycle or more after that ``tck`` edge is
therefore always new. For example, when a second test is requested after a
passing one, reads of MBIST_STATUS taken up to edge 4 give ``0x2``, from edge
5 ``0x0``, from edge 23 ``0x1`` while the test runs, and ``0x2`` again once it
has finished, with the new flags in MBIST_FAIL.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - AHB access to SPAD, FIELD or GUARD of a running PE
     - ERROR; the PE's pipeline is not disturbed
   * - AHB write to CTRL of a running PE
     - takes effect at once; clearing run halts issue from the next cycle, and the instructions in flight finish
   * - AHB read of CYCLES or ISSUED while counting, or of PRED, REG or STATUS of a running PE
     - OKAY with the value in some cycle of the access; to read several words of one cycle, stop counting or halt the PE first
   * - AHB access while the MBIST controller holds the configuration bus, from the first ``clk`` edge after its claim with no access on the core side to the edge after done or refused is set
     - ERROR for every PE register but the status words, also when the request is refused and no test runs
   * - AHB read of MBIST_STATUS or MBIST_FAIL while the MBIST controller holds the configuration bus, or while PEs run
     - OKAY with the status as it stands when the core side takes the read; the configuration bus is not used
   * - AHB write to MBIST_STATUS or MBIST_FAIL
     - ERROR at any time; nothing changes
   * - AHB access to offset 0x1820 or 0x1824 in the window of PE1 to PE7
     - ERROR
   * - AHB read of MBIST_STATUS or MBIST_FAIL while the controller takes a new request
     - the old status when taken at ``clk`` edge 4 after the request's Update-DR or earlier, the new request's status from edge 5 (done, refused and the fail flags clear, then busy or refused is set at edge 22)
   * - MBIST request while a PE runs
     - refused: status bit 2 set, no test
   * - MBIST request while an AHB access is on the core side
     - the test starts after that access is answered
   * - New MBIST request (MBIST_CTRL set to 0 and back to 1) while a test runs
     - the arm bit holds it, and a second test is claimed at the first cycle after the first finishes, which clears the first test's result within a few core cycles; wait for done before requesting again
   * - AHB access during a core reset
     - ERROR, also for the MBIST status words
   * - Core reset while an access waits
     - ERROR for that access, which may have taken effect if the core side finished it just before the reset
   * - AHB reset while an access is on the core side
     - the core side finishes it and drops the answer; the first new access waits until then
   * - TAP reset while MBIST runs
     - the test runs on; status is read again after the reset, and reads over AHB are not affected
   * - AHB reset while MBIST runs
     - the test runs on; the status words are read again after the AHB reset
   * - Core reset while MBIST runs
     - the test stops and the whole status is cleared
   * - Two instructions dequeue one queue back to back
     - the second takes the next entry (the effective head); each token is dequeued once
   * - A token arrives while an instruction dequeues
     - both take effect; the new token is seen by T in the next cycle
   * - An instruction writes an output queue that sends in the same cycle
     - both take effect; occupancy counts the token until the next cycle
   * - T predicate update and datapath predicate write
     - cannot meet on one bit: readiness waits for the datapath write

Internal ports of a PE
----------------------

These are the hardened partition's ports. The top connects them as
doc/plan.rst, section Queues and links, gives.

===============================  ===  ===============================================
Port                             Dir  Function
===============================  ===  ===============================================
``clk``                          in   core clock
``rst_n``                        in   pipelined synchronous core reset, active low, low for at least four cycles
``inN_valid``, ``inN_data``      in   token into input queue N
``inN_credit``                   out  credit for input queue N, from a flop
``inN_up``                       in   the sender of queue N is up
``outN_valid``, ``outN_data``    out  token from output queue N, from flops
``outN_credit``                  in   credit for output queue N
``outN_up``                      in   the receiver of queue N is up
``cfg_req``                      in   one-cycle request from the top in cycle n, checked (halted included) and carried out in cycle n+1, and a read returns the state of cycle n+2
``cfg_write``                    in   write
``cfg_addr[10:0]``               in   word offset (byte offset bits 12:2)
``cfg_wdata[31:0]``              in   write data
``cfg_ack``                      out  one-cycle answer in cycle n+3
``cfg_error``                    out  with ``cfg_ack``: ERROR
``cfg_rdata[31:0]``              out  with ``cfg_ack``: read data, zero otherwise
``cfg_halted``                   out  STATUS bit 0 of the previous cycle, from a flop that the core reset sets
``mbist_en``                     in   collars own the macros
``mbist_write``                  in   write the background at ``mbist_addr``, else read it
``mbist_addr[7:0]``              in   address; 32-word macros act only below 32
``mbist_data``                   in   background bit for a write, expected bit for a read
``mbist_check``                  in   compare this read
``mbist_clear``                  in   clear the fail flags
``mbist_fail[3:0]``              out  sticky fail flags, macro m in bit m
``scan_en``, ``test_mode``       in   test controls
``scan_in[7:0]``                 in   chain inputs
``scan_out[7:0]``                out  chain outputs
===============================  ===  ===============================================

Release 1.1
-----------

This document describes the strip as the sources give it, which includes
ECO 1 (release 1.2). Release 1.1 differs in three
points. Its IDCODE is ``0x10008001`` (version 1). It has no MBIST status words,
so offsets 0x1820 and 0x1824 get ERROR in every window. Its MBIST controller
clears done, refused and the fail flags only when a test enters RUN, at
``clk`` edge 22 after the Update-DR, so a refused request leaves done and the
fail flags of the previous test in place.
