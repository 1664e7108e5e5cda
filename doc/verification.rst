Verification
============

The strip is verified by one self-checking testbench, ``tb/strip_tb.v``
(module ``strip_tb``), with the strip as ``dut``. The PE has no bench of its
own and is tested where it stands, in all eight copies. Sign-off runs the
bench through both design files: ``designs/strip.json`` and
``designs/pe.json`` list the same twelve runs, and the PE's file names
``dut.u_pe0`` as its instance. Twelve runs is the most that sign-off takes,
so every topic lives in one of them.

Most runs follow a command script that the reference model writes
(``python3 model/generate_cases.py`` into ``tests/cases/``). A script loads
programs over AHB, feeds tokens at the stream and link ports, and lists every
token that must come out, with its cycle where the model fixes it, and every
register value that must be read back. The reset, MBIST and TAP cases are
written in the bench itself, from doc/interface.rst and doc/plan.rst. Bench
agents stand in for the memory tiles and for the far strips. The far strips
follow the link protocol of Wehrlite-PE interface, section South links, and
check it at the strip's ports.

Runs
----

=============================================  ==========================================================
Run (plusargs)                                 Contents
=============================================  ==========================================================
``test=workload``                              full-array streaming multiply-accumulate, ``FIGURE issue_rate``
``test=resets``                                each reset alone, idle and in mid-traffic, and against AHB accesses
``test=mbist``                                 TAP registers and states, MBIST over the TAP and AHB, ``FIGURE mbist_cycles``
``test=mbist_fault +mbist_fault=...``          planted faults in one macro and in all 32, status words, resets during MBIST
``test=links``                                 credit links under slow and random sinks, far-end resets
``test=hazards``                               readiness, bypass and queue cases on PE7 against the model
``test=ahb``                                   register map, ERROR cases, write assembly, pipelined and SEQ transfers
``test=random +seed=1`` to ``4``               random programs on all eight PEs, then a datapath loop on every PE
=============================================  ==========================================================

Checks in every run
-------------------

These checks run in the agents and the AHB master throughout every run:

- every token that leaves the strip is the next one that the model lists
  for its port, at the model's cycle where the script gives one;
- a far sender that gets a third credit, or a far receiver that gets a token
  while it holds two, fails the run;
- from the third cycle after a far receiver drops ``_up``, the strip sends
  nothing to it, and from the third cycle after a far sender drops
  ``_sender_up``, the strip returns no credit to it (one cycle for the entry
  register and one for the output register);
- the stream and link outputs change only at a rising edge of ``clk``, the
  AHB outputs only at a rising edge of ``hclk``, and ``tdo`` only at a
  rising edge of ``tck`` or when ``trst_n`` falls, since each comes from a
  flop of its clock;
- an AHB ERROR lasts two cycles, its first with ``hreadyout`` low, and no
  transfer waits more than 4,000 ``hclk`` cycles.

Audit
-----

The table lists every behaviour that the specification (Wehrlite-PE: block
implementation specification), doc/plan.rst, doc/interface.rst and the test
column of doc/design_review.rst ask the bench to show, with the run and case that show it. Case numbers are those that the
bench prints (``resets case 2 at core cycle ...``). Rows marked *added* were
not covered before this audit and are described under Gaps.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - Requirement or case
     - Stated in
     - Run and case
     - Check
   * - Issue rate 1.0 in every PE in the workload, counters started and stopped in one cycle
     - Specification, Targets; Wehrlite-PE design plan, Configuration; review O4, O5
     - ``workload``
     - CYCLES and ISSUED of each PE read after the stop, ``FIGURE issue_rate`` from the lowest PE
   * - Counter read while counting
     - Wehrlite-PE interface, Where requests meet
     - ``workload``
     - two CYCLES reads while counting increase by less than 200
   * - Every opcode on both lanes, with edge values
     - Wehrlite-PE design plan, Operations
     - ``hazards``; ``random`` loop cases
     - results against the model in registers and tokens
   * - Predicate writes in program order, no overtaking of the winner
     - Design plan, Readiness and the pick; review O1, S1
     - ``hazards``
     - the review's sequences, tokens and registers against the model
   * - Late results, bypass from X2 and from the write port
     - Design plan, Pipeline; review O2
     - ``hazards``
     - dependent ALU, multiply and load pairs, ISSUED against the model
   * - ``ld`` after ``st``, ``st`` with an output or predicate destination
     - Design plan, Operations
     - ``hazards``
     - tokens, predicates and scratchpad words against the model
   * - Effective queue heads, two dequeues back to back, arrival during a dequeue, write to a sending queue
     - Wehrlite-PE interface, Where requests meet
     - ``hazards``, ``random``
     - token order and cycle against the model
   * - A token triggers the neighbour three cycles after its enqueue
     - Specification, Known risks; design plan, Queues and links
     - ``random``, ``hazards``
     - exact cycle of every token at the strip's edge against the model
   * - Credits: zero at reset, two owed, one a cycle, no overflow
     - Design plan, Queues and links
     - ``links``, ``resets``
     - agents' credit and occupancy checks; censuses of held queues and of sender credits
   * - Far receiver reset in mid-stream, south and east
     - Design review L1
     - ``links`` case 2
     - census of the link after the reset, no token lost; a reset while the strip holds both credits and has tokens to send *added*
   * - Far sender reset, with both credits held and in mid-stream
     - Design review S2
     - ``links`` case 3
     - both credits returned, census of sender credits at the end
   * - No send while ``_up`` is low, no credit while ``_sender_up`` is low
     - Wehrlite-PE interface, South links
     - every run (agents) *added*
     - from the third cycle of the far end's reset
   * - Stream ports: valid not held, transfers in order, slow sinks
     - Wehrlite-PE interface, Memory streams
     - ``links``, ``workload``, ``resets``
     - random valid and ready patterns, token order
   * - Stream and link outputs from flops, valid independent of ready
     - Design plan, Memory stream ports; interface, South links
     - every run *added*
     - outputs change only at the rising edge of ``clk``
   * - AHB: IDLE and BUSY get zero-wait OKAY, no transfer taken with ``hready`` low
     - Wehrlite-PE interface, AHB-Lite slave
     - ``ahb`` case 7
     - response and timing of each
   * - AHB: SEQ beats handled alone
     - Wehrlite-PE interface, AHB-Lite slave
     - ``ahb`` case 6 *added*
     - SEQ reads and writes, one of them ERROR
   * - AHB: narrow or unaligned transfers get ERROR
     - Wehrlite-PE interface, AHB-Lite slave
     - ``ahb`` case 2
     - ERROR and nothing written
   * - Register map, read-only registers, guard word 3, index at or above ``POOL_DEPTH``, precedence of ERROR
     - Wehrlite-PE interface, Register map
     - ``ahb`` case 3
     - response and read data against the configuration model
   * - Write assembly of macro words
     - Interface, Register map; review O3
     - ``ahb`` case 4
     - high beat alone, other words between, a new low beat, the other PE
   * - Pool and scratchpad access to a running PE, CTRL write to a running PE
     - Interface, Where requests meet; review O3
     - ``ahb`` case 5, ``random`` loop cases
     - ERROR, pool and assembly register untouched, issue stops at once
   * - Back-to-back transfers
     - Wehrlite-PE interface, AHB-Lite slave
     - ``ahb`` case 6
     - address phase in the last cycle of the previous data phase
   * - MBIST status words in PE0's window only, writes get ERROR
     - Wehrlite-PE interface, Register map
     - ``ahb`` case 8, ``mbist`` case 3, ``mbist_fault`` case 2
     - ERROR in other windows and for writes, words unchanged
   * - MBIST of all 32 macros in under 10,000 cycles, pools at zero afterwards
     - Specification, Targets; review L6
     - ``mbist`` case 3
     - ``FIGURE mbist_cycles``, status ``010``, macros read zero
   * - Planted faults flag exactly their macros
     - Design review L6
     - ``mbist_fault`` case 1, both runs
     - fail flags against the faults given to the memory models
   * - MBIST refused while a PE runs; AHB ERROR while MBIST runs
     - Design review L3
     - ``mbist`` cases 2 and 3, ``mbist_fault`` case 4
     - status ``100``, ERROR for PE registers, status words answer
   * - Status cleared when the controller takes a request
     - Interface, MBIST_STATUS fields; review E1
     - ``mbist_fault`` cases 3 and 5
     - AHB reads placed at ``clk`` edges 4, 5, 22 and 23, first Capture-DR
   * - MBIST request while an AHB access is on the core side
     - Wehrlite-PE interface, Where requests meet
     - ``mbist`` case 6
     - the read is answered, then the test runs
   * - New MBIST request while a test runs
     - Wehrlite-PE interface, Where requests meet
     - ``mbist_fault`` case 8 *added*
     - second test after the first, first test's flags cleared, done after both
   * - IDCODE, IR capture, BYPASS, codes 0000 and 1111
     - Wehrlite-PE interface, TAP instructions; review S4
     - ``mbist`` case 1
     - through a model of the chip's falling-edge TDO flop
   * - Every instruction code selects its register, of its length
     - Wehrlite-PE interface, TAP instructions
     - ``mbist`` case 1 *added*
     - all 16 codes, captured value and length
   * - IEEE 1149.1 states: Pause-IR, Pause-DR, Exit2, Capture-DR to Update-DR
     - Design plan, Test; specification, Physical and test
     - ``mbist`` case 1 *added*
     - IDCODE read in two halves, IR through Pause-IR, request kept
   * - Test-Logic-Reset by ``tms`` selects IDCODE
     - Wehrlite-PE interface, TAP instructions
     - ``mbist`` case 1 *added*
     - IDCODE captured after five ``tms`` high cycles
   * - Test-Logic-Reset by ``tms`` clears the MBIST request and keeps the status
     - Wehrlite-PE interface, TAP instructions
     - ``mbist`` case 2 *added*
     - MBIST_CTRL captures 0 and the status keeps refused after five ``tms`` high cycles
   * - ``test_mode`` holds the TAP reset inactive
     - Design plan, Test
     - ``mbist`` case 7
     - BYPASS still selected after ``trst_n``
   * - Core reset alone, idle, for the shortest time allowed
     - Specification, Deliverable; design plan, Reset
     - ``resets`` case 2 *added*
     - ports low, up bits rise in one cycle, first AHB access from the first ``hclk`` edge, every source offering from the cycle ``rst_n`` rises, assembly register emptied, scratchpad kept, no token lost
   * - Core reset in mid-traffic, with a read waiting
     - Design plan, Reset; interface, Where requests meet
     - ``resets`` case 5
     - ERROR for the access, ports low, CTRL, STATUS, ISSUED and PRED cleared, scratchpads and pools kept, censuses; up bits fall and rise in one cycle, CYCLES cleared and no token lost that the strip took after the reset *added*
   * - Core reset at twelve points of an AHB access
     - Interface, Where requests meet
     - ``resets`` case 7 *added*
     - ERROR or the right data, then the first read gets its own data
   * - Core reset between programs
     - Design plan, Architectural state
     - ``hazards``, ``ahb`` case 4
     - registers, predicates and ISSUED against the model after each reset
   * - Core reset during MBIST
     - Interface, Where requests meet
     - ``mbist_fault`` case 6
     - status zero, first AHB access, TAP instruction and request kept *added*, macros back to the PEs *added*
   * - Core reset with the request left high
     - Interface, Running MBIST
     - ``mbist`` case 5
     - no test, TAP instruction and request kept *added*
   * - AHB reset alone, idle, for the shortest time allowed
     - Design plan, Reset
     - ``resets`` case 1 *added*
     - first transfer at the third ``hclk`` edge, low beat held on the core side
   * - AHB reset with a read waiting on the core side
     - Design plan, Reset; review S3
     - ``resets`` case 3, ``mbist_fault`` case 7
     - no transfer taken during reset, first read gets its own data, test runs on
   * - AHB reset at twelve points of an access
     - Design plan, Reset
     - ``resets`` case 8 *added*
     - first read at the third ``hclk`` edge gets its own data
   * - TAP reset with ``tck`` stopped, in mid-scan and mid-traffic
     - Design plan, Reset; review L2
     - ``resets`` case 4
     - ``tdo`` low *added*, Test-Logic-Reset for two edges, IDCODE, IR capture, AHB unaffected
   * - TAP reset during MBIST
     - Interface, Where requests meet
     - ``mbist`` case 4
     - test runs on, AHB read at the first ``hclk`` edge, request cleared *added*
   * - TAP reset alone, TAP idle
     - Interface, MBIST_STATUS fields
     - ``mbist_fault`` case 9 *added*
     - ``tdo`` low, first scan gives IDCODE, request cleared, status kept over TAP and AHB

Not in the bench: the four-state simulation after reset (review L2),
timing in shift mode and of ``tdo`` (L4, L5), the budgets and layout rows
(B1 to B5, I1 to I9, E2 to E5, H2 to H4), the scan shift simulation and
MBIST on the final netlists. Those are sign-off items or our own checks, and
gatesim runs this bench on the netlists. Review H1 asks for the bench to pass
on the merged sources, which the runs below do.

Gaps
----

Of the 45 rows, 12 had no check and 6 were covered in part. The following
checks were added.

1. A second MBIST request while a test runs: MBIST_CTRL set to 0 and back to
   1 about 600 cycles into a test. AHB polls of MBIST_STATUS must see busy
   until done holds for two polls, done must come at least 5,120 cycles
   (two March runs) after the first request, MBIST_FAIL must read zero 4,000
   cycles after it, inside the second test, and the final status must carry
   the second test's flags.
2. Each reset alone with the strip idle: ``hresetn`` for five ``hclk``
   cycles with a low beat held, ``rst_n`` for eight ``clk`` cycles with
   every source offering from the cycle it rises, and ``trst_n`` with the
   TAP in Run-Test/Idle after a failing test with the request left at 1.
3. The first access after each reset: the first AHB access from the first
   ``hclk`` edge after ``rst_n`` rises, at the third after ``hresetn``
   rises, and the first scan after ``trst_n``, which must give IDCODE.
4. Tokens after a core reset: the bench let every token be lost once a core
   reset had fallen, so a token taken after the reset and then lost went
   unseen. Now only tokens that the strip took before ``rst_n`` rose may be
   lost.
5. State kept or cleared: CYCLES cleared by the core reset, the TAP's
   instruction and request kept over it, the request cleared and the status
   kept by ``trst_n``, the write-assembly register kept over ``hresetn``,
   ``tdo`` low during ``trst_n``, ``_rx*_credit`` low during ``rst_n``, and
   the macros given back after a core reset cuts a test.
6. Resets against AHB accesses: ``rst_n`` and ``hresetn`` each at twelve
   points of a read of PE7, 3.5 ns apart, after which the first read of
   PE0 must return PE0's word. The bench checks that the core resets meet
   the read both before and after its answer. Eight more core resets follow
   another at 2 to 30 ns, while the bridge recovers from the first.
7. The link up bits must all fall, and all rise, in the same cycle, since
   the whole strip enters and leaves reset in one cycle.
8. A far receiver reset while the strip holds both of its credits, with
   tokens reaching the strip during the reset. The strip must send nothing
   and fill the held far queue with exactly two tokens afterwards. The
   earlier cases reset a far receiver only while the strip held no credit,
   so a strip that ignored ``_up`` passed them.
9. The agents' checks of ``_up`` and ``_sender_up``, the check that outputs
   change only at their clock's rising edge, every TAP instruction code with
   its register length, the Pause and Exit2 states, Test-Logic-Reset by
   ``tms``, and SEQ transfers.

Each added check was seen to fail once, on a copy of the RTL with one
deliberate fault, built and run with Verilator outside the repository:

.. list-table::
   :header-rows: 1
   :widths: 38 16 46

   * - Fault in the copy
     - Run
     - First message of the added check
   * - ``edge_tx_stage.v``: ``up_q`` set to 1 instead of ``link_up``
     - ``links``
     - tx port 4 sends 11 cycles after its far receiver went down
   * - ``edge_rx_stage.v``: ``sender_up_q`` set to 1 instead of ``link_sender_up``
     - ``links``
     - rx port 6 returns a credit 5 cycles after its far sender went down
   * - ``edge_tx_stage.v``: ``link_sender_up`` gated by ``link_up``
     - ``links``
     - a stream or link output changes off the rising edge of clk
   * - ``ahb_slave.v``: ``hrdata`` XORed with ``hsel``
     - ``ahb``
     - an AHB output changes off the rising edge of hclk
   * - ``jtag_tap.v``: ``tdo`` XORed with ``tms & tdi``
     - ``mbist``
     - tdo changes off the rising edge of tck
   * - ``edge_rx_stage.v``: ``up_q`` one cycle later than the other up bits
     - ``resets``
     - the link up bits go high in different cycles (case 2)
   * - ``pe_input_queue.v``: queue held in reset four cycles longer than its credits
     - ``resets``
     - port 4 token 0 is the second token, the first is lost (case 2)
   * - as above, only after a reset of 20 cycles or more
     - ``resets``
     - port 1 loses token 423, which the strip took after the core reset (case 5)
   * - ``config_bridge.v``: answer registers cleared by the core reset
     - ``resets``
     - a read of PE7 cut by a core reset at 37.0 ns gives OKAY 00000000 (case 7)
   * - ``ahb_slave.v``: bridge starts idle after its reset, with no link handshake
     - ``resets``
     - AHB read 0028 gives 77770000 (case 8); no earlier case fails
   * - ``mbist_controller.v``: arm bit cleared in every state
     - ``mbist_fault``
     - done comes 2,639 core cycles after the first request (case 8)
   * - ``mbist_controller.v``: fail flags not cleared when a request is taken
     - ``mbist_fault``
     - MBIST_FAIL reads ffffffff 4,019 cycles after the first request (case 8), after the older checks of E1
   * - ``west_column.v``: MBIST controller also reset by ``trst_n``
     - ``mbist_fault``
     - status words zero at the first hclk edge after an idle TAP reset (case 9)
   * - ``west_column.v``: TAP also reset by ``rst_n``
     - ``mbist``, ``mbist_fault``
     - tdo changes off the rising edge of tck, at the core reset (``mbist`` case 5)
   * - ``mbist_controller.v``: ``mbist_en`` kept through the core reset
     - ``mbist_fault``
     - AHB read c960 gives ffffffff after the core reset in the test (case 6)
   * - ``jtag_tap.v``: Pause-DR goes to Run-Test/Idle
     - ``mbist``
     - IDCODE read through Pause-DR gives 40010003
   * - ``jtag_tap.v``: IDCODE decoded from bits 0 and 3 alone
     - ``mbist``
     - instruction 0011 captures 1 in a one-bit register
   * - ``jtag_tap.v``: Test-Logic-Reset by ``tms`` keeps the request
     - ``mbist``
     - MBIST_CTRL captures the request 1 after Test-Logic-Reset by tms (case 2)
   * - ``jtag_tap.v``: Test-Logic-Reset keeps the instruction
     - ``mbist``
     - a scan after Test-Logic-Reset by tms gives 000000012c
   * - ``ahb_slave.v``: SEQ transfers not taken
     - ``ahb``
     - AHB read 21d8 gives 00000000 (case 6)

Two faults first tripped an older check as well: the credit fault also fails
the census of ``east_rx0`` in ``links`` case 3, and the fault that clears
the fail flags late also fails the checks of review E1. The TAP reset by
``rst_n`` trips the ``tdo`` check before the scan that checks the kept
instruction. A bridge that keeps its link flag through a core reset was also
tried and passes the ``resets`` run, because the AHB side repeats the link
handshake after every core reset.

Results
-------

Both design files were run with ``signoff run -j 5 signoff/NAME.toml --only
lock,design,bench,coverage,mutants,gatesim`` on the sources of this audit
(run bench_1 in runs/runs.csv). Gatesim read release 1.2's synthesized and
final netlists of each level, whose function is that of these sources, from
three random starts and from all ones. Every check passed at both levels
(SIGNOFF PARTIAL, since the other checks were left out): bench 12 of 12 runs,
gatesim 24 of 24 at each level. The last column is the same run of the
strip's file on the merged sources before the audit (run fn_strip_base),
whose figures equal those of release 1.2's ECO sign-off.

===========================  ==================  ==================  ==================================
Figure                       pe                  strip               strip before the audit
===========================  ==================  ==================  ==================================
Bench runs passed            12 of 12            12 of 12            12 of 12
Bench time, all runs         24.0 s              25.2 s              25.7 s
Lines                        100% (240 of 240)   100% (600 of 600)   98.667% (592 of 600)
Branches                     100% (139 of 139)   100% (343 of 343)   94.752% (325 of 343)
Mutants                      30 of 30, 1 proved  30 of 30, 1 proved  30 of 30, 1 proved equivalent,
                             equivalent          equivalent, 2 set   2 set aside
                                                 aside
Control mutants              20 of 20            19 of 20, 1 proved  19 of 20, 1 proved equivalent
                                                 equivalent
===========================  ==================  ==================  ==================================

The bench time is sign-off's sum over the twelve runs on RTL (its
``rtl_simulation_s``). The longest run is ``random +seed=1`` at about
3.8 s, against the limit of 30 s. ``FIGURE issue_rate`` reads 1.0 and
``FIGURE mbist_cycles`` 2,770, as before. The branches left before the audit
were the TAP's Pause and Exit2 states and the AHB side seeing the core go
down after an acknowledge, which the Pause-DR case and the resets against
AHB accesses now reach.

The strip's one surviving mutant is 101, ``count_two`` inverted in
``count_two & send`` in the load of entry 1 of PE7's output queue 0
(``rtl/pe_output_queue.v``). It differs from the design in two states only:

- With one entry, a send and an enqueue in the same cycle, the mutant also
  loads entry 1 with the new token. Entry 0 takes the same token in both, the
  count stays at one, and ``out_data`` is entry 0. Entry 1 is read only as
  the source of entry 0 when the count is two, and the count reaches two
  only by an enqueue with one entry and no send, which loads entry 1 in both.
  The extra load is therefore always overwritten before it is read.
- With two entries, a send and an enqueue in the same cycle, the mutant does
  not load entry 1, so the token would be lost and the old one sent twice.
  This state cannot be reached. An instruction that writes an output queue
  issues only while the queue's occupancy plus its writers in D, X1 and X2
  is below two, and a token that leaves is counted until the next cycle. In
  the three cycles to its X2 the count can only fall, so an enqueue always
  finds at most one entry.

So no input sequence tells the mutant from the design at the strip's ports.
Sign-off's proof starts from zeros and cuts the scheduler away, so it cannot
use the occupancy rule and leaves the mutant undecided. We tried to reach the
second state with a scratch copy of the queue that fails the bench on an
enqueue into two entries: all twelve runs passed, and the first state
occurred 1,003 times among the 32 output queues. The only other way to write
entry 1 is a scan load, which the bench does not drive.

Open points
-----------

- The cycle in which ``mem_rx*_ready`` rises after a core reset is not
  given. The bench requires a token on every port within 40 cycles and
  none lost.
- A core reset shorter than eight cycles is outside the rules and is not
  run.
