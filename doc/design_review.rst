Design review
=============

The plan was reviewed against the requirements before design work, by readers
who had no part in it, and a second time later by reading the plan alone.
Every finding below came with a failing case. The table keeps the case, its
severity, the fix now in doc/plan.rst and doc/interface.rst, and the test or
run that covers it. Bench runs are named by their plusargs (``test=hazards``
is the run of ``tb/strip_tb.v`` with ``+test=hazards``). The status of each
test as of a given commit is in the README.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - A writes ``p7`` from the datapath in X2 while B, issued a cycle later and reading only ``p0`` to ``p3``, forces ``p7`` low in T. A's late write leaves ``p7`` at 1 against program order.
     - serious
     - An instruction is not ready while any predicate bit that it reads, forces or writes has a datapath write in flight.
     - ``test=hazards``, directed case against the model
   * - O2
     - The opcode sits in the field SRAM, so T cannot tell a multiply or load from an ALU result, and either the SRAM read joins the T loop or every dependent pair loses a cycle.
     - moderate
     - A ``late`` bit in each guard, carried down the pipeline. Only a late producer holds back the instruction issued right after it.
     - ``test=hazards``, dependent ALU, multiply and load pairs with the issue counter checked
   * - O3
     - A 32-bit write to half a scratchpad word destroys the other half, a 46-bit field needs two beats, and a running PE reads its field SRAMs every cycle.
     - moderate
     - Write-assembly register that commits on the high beat, ERROR for narrower transfers and for pool and scratchpad access in a running PE.
     - ``test=ahb``, partial, out-of-order and running-PE accesses
   * - O4
     - With the credit registered at the PE boundary, or three instructions a token, the credit loop takes seven cycles and a PE issues 6 in 7.
     - moderate
     - The credit leaves from the dequeue in D and enters the sender's counter directly. The loop is 5 + w cycles and the workload spends four instructions on each token.
     - ``test=workload``, ``FIGURE issue_rate``
   * - O5
     - Cycle and issue counters read by separate AHB transfers are sampled at different points, so the rate reads below 1.0.
     - minor
     - Both counters start and stop on one control bit and are read after the stop.
     - ``test=workload``

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - A strip reset alone drops the credits that its neighbour waits for, or leaves with full credits while the far queue still holds old tokens.
     - serious
     - Counters reset to zero, receivers return one credit for each free entry, and each cross-strip link carries a registered ``_up`` bit that holds the sender at zero credits.
     - ``test=links``, receiver reset in mid-stream on the south and east links, far strip modelled in the bench
   * - L2
     - A synchronous TAP reset needs ``tck`` edges, so with ``tck`` idle at power-up the MBIST enable can come up set and overwrite loaded pools.
     - serious
     - ``trst_n`` resets the TAP asynchronously (assert at once, release on ``tck``), and MBIST starts only on a core-domain arm bit that ``rst_n`` clears.
     - ``test=resets`` (TAP reset with ``tck`` stopped) and the four-state simulation after reset
   * - L3
     - An AHB access or MBIST run during the workload hangs AHB or corrupts instructions, and MBIST in a running PE fires March words as instructions.
     - serious
     - As O3. MBIST starts only with all PEs halted, and AHB gets ERROR while it runs. The pools are reloaded afterwards.
     - ``test=mbist`` (request refused while a PE runs, AHB ERROR during the test)
   * - L4
     - With clock groups in shift, chain steps between domains through lockup latches go untimed, and a tester phase of 5.5 ns between clocks loses a bit.
     - moderate
     - One 10 ns waveform for all three clocks in shift, no groups, and the integration notes say that the clocks are pulsed in phase.
     - ``signoff`` timing in shift mode, and the shift simulation through every chain
   * - L5
     - With TDO on the falling edge and half a ``tck`` period for the outside, the strip has no time left.
     - moderate
     - ``tdo`` leaves from a rising-edge flop, and the chip's TDO pin retimes it to the falling edge.
     - ``signoff`` timing of ``tdo`` in every mode
   * - L6
     - The kit's fakeram models OR new data into the old word, so March C- fails and reloads give wrong data in simulation.
     - moderate
     - Our own plain-overwrite model of each macro, named in every ``[[macro]]``.
     - ``test=mbist`` on RTL and on the final netlists

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - A plain 32-entry trigger stage is near 58 FO4 at SS, which closes only in SLVT and would take most of the 28% cap.
     - serious
     - Early per-guard terms, a one-hot two-level pick and an AND-OR select. ``POOL_DEPTH`` set from the first cell count, with the T-loop slack and SLVT share recorded.
     - Placed PE timing at SS with scan, gates, OCV and uncertainty (runs/), and the SLVT count
   * - B2
     - Four top chains beside four PE zigzags give eight strip chains whose lengths differ by 10:1.
     - serious
     - Four strip chains, each a PE zigzag plus a quarter of the top's flops.
     - Chain balance script and the shift simulation on the final netlists
   * - B3
     - The plan called 48,000 and 30,000 cells the ceiling, while sign-off allows 1.5 times the ``cells`` setting.
     - moderate
     - ``cells`` is twice the estimate, and the estimate is tracked on placed cells by our own count.
     - Cell count at first synthesis, in runs/
   * - B4
     - A 30 um west block is wider than any channel that the outline allows, and the plan's parts did not add up.
     - moderate
     - A 12 um west column and a strip of about 666 x 140 um.
     - The floorplan check in CI, which checks every channel and column
   * - B5
     - An unrotated scratchpad macro in the south-west corner faces its pins to the west boundary, where the queues and 272 link pins are.
     - minor
     - West macro MY and east macro R0, pins facing the load/store unit.
     - The floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - M (``p1p0 = 00``) multiplies into ``r2`` and sets ``p0``. H (higher priority, ``p1p0 = 01``) adds ``r2`` and L (``p0 = 1``) clears ``r2``. H waits for the product, so a scheduler that picks among ready instructions lets L overtake, and H adds 0. A pending predicate write overtakes in the same way.
     - serious
     - The guards alone pick the winner. If the winner has a register hazard or a pending predicate, nothing issues.
     - ``test=hazards``, this exact case against the model
   * - S2
     - Strip A sends to strip B, whose queue is empty, so A holds both credits. A alone is reset and its counter goes to zero, while B never returns a credit again, and the link hangs.
     - serious
     - A second registered bit, ``_sender_up``, from sender to receiver. While it is low the receiver returns no credits, and when it rises the receiver returns one for each free entry.
     - ``test=links``, sender reset in mid-stream on a south and an east link
   * - S3
     - An AHB reset alone drops a request that the core side is still serving. The next request rises before the old answer returns and takes the old PE's data with OKAY.
     - serious
     - After its reset the AHB side holds new transfers until the core side has finished and dropped the old access, through a reset handshake.
     - ``test=resets``, AHB reset while a read of PE7 waits, then an immediate read of PE0
   * - S4
     - The ``tdo`` flop takes bit 0 only one edge after Capture-DR, so with the chip's falling-edge retiming every JTAG read is one bit late and BYPASS looks two bits long.
     - moderate
     - The ``tdo`` flop takes the next value of the selected register's bit 0, so both change on the same edge.
     - ``test=mbist``, IDCODE and BYPASS through a model of the chip's falling-edge flop

Implementation review
---------------------

These findings came from reading the flow scripts, reports and run records
of the routed design. Each names the run or check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - I1
     - The strip's clock balance looked registers up by their timing names, while its table of taps holds database names with escaped bus bits. It measured only the scalar registers of each tap, so the west column was clocked late and the stream inputs needed thousands of hold buffers.
     - serious
     - ``flow/strip/cts.tcl`` finds every register by its database name and balances each tap against the mean of all registers at both corners, with LVT and RVT delay buffers as coarse and fine steps. The PEs get no lead. The clock tree and finish stages report the clock arrival at the port registers of each interface.
     - runs/strip_route_5.rst (tap table) and runs/signoff_1.rst (hold buffers, ``final_port_clocks.txt``); sign-off ``clocks``
   * - I2
     - Register clock pins with high slew, such as the tck lockup latches and flops left on upper-level nets of the tree, were given buffers only by the ECO after routing.
     - moderate
     - The clock tree stage gives every such group its own buffer, so the ECO adds no clock cells.
     - runs/signoff_1.rst, clock-pin slew after CTS and after routing; sign-off ``clocks``
   * - I3
     - The ECO destroyed every signal and clock wire and routed the strip again, a second full route rather than a repair.
     - minor
     - None. With only the touched nets stripped, the router's first pass ended with 409,411 violations and the run stopped on broken untouched nets. A later trial traced that to the ECO's own extraction, which rewrites every routed wire; with the parasitics read from SPEF instead, an incremental route ended clean but took two minutes longer than the full re-route, which stays.
     - runs/strip_route_5.rst and runs/signoff_1.rst, the incremental trials' log lines
   * - I4
     - Each PE view gave one clock-to-output arc per pin, from the slow path, and input checks without the PE's derates, so the strip's hold from PE outputs read some 14 ps optimistic and flat timing showed -16.3 ps at SS.
     - serious
     - ``flow/common/timing_view.tcl`` adds an early arc to every output and derates the input checks. In the closing run the strip's worst hold from a PE reads 2.9 ps (SS) and 1.0 ps (FF) below flat timing on the same path.
     - runs/strip_route_5.rst, runs/signoff_1.rst (PE boundary table)
   * - I5
     - The lvs/wells row stood as a fault of the command before the strip's merged GDS had been shown to keep the PE cell intact.
     - minor
     - None needed. ``scripts/check_gds_hierarchy.py`` (``make check-gds-hierarchy``) shows each PE copy to be an instance of the PE's own GDS cell, with the same children, placements and shapes, so the row stays.
     - ``make check-gds-hierarchy`` on the GDS of runs/signoff_1.rst
   * - I6
     - The strip's rows were tapped with TAPCELL_ASAP7_75t_R and the PE's with TAPCELL_ASAP7_75t_L. The sign-off's well-tap item counts a tap by a master that the level's own database places, so it counted none of the taps inside the PE copies and flagged 2,336 wells there, a row that had stood as a fault of the command.
     - serious
     - One tap master at both levels, chosen in ``flow/common/tap.tcl``: the strip takes the PE's TAPCELL_ASAP7_75t_L. A tap ties the wells the same way at either threshold voltage.
     - runs/strip_taps_1.rst (sign-off lvs of the rebuilt strip, and the trial with the other master); runs/signoff_2.rst (closing run 2, lvs 7 of 7 at the strip); sign-off ``lvs``
   * - I7
     - ``drt::check_drc`` on the routed strip read back from disk reports markers where the router ended with none, and they had not been looked into.
     - moderate
     - None to the layout yet. ``make drc-markers`` lists them by rule, layer and place and looks them up in the sign-off's DRC windows. On the strip's route database, 120 markers, 109 of them between shapes of one net and none at a PE pin; extraction changes none of them. On the PE, none of the 201 markers in the sign-off's DRC windows has a judged deck marker near it, and 242 of 359 are of the LEF58 end-of-line keep-out rule, which the deck does not have. Reading the database back does not make them: routed in one session by ``flow/pe/trial_route_markers.tcl``, the PE's global-route database ended with the router's own count at 0, and ``drt::check_drc`` in that same session, before the database was written, gave 358 markers, a report byte for byte equal to the one read back from the written database. So they lie between the router's own final count and its full check, and the layout is unchanged.
     - runs/strip_taps_1.rst (marker tables); runs/signoff_2.rst (same-session trial, closing run's markers); ``make drc-markers`` in ``make signoff``
   * - I8
     - The ECO extracted parasitics in its own routing session, which rewrites every routed wire, and then routed every net again.
     - minor
     - The parasitics are extracted in a stage of their own (``flow/strip/extract.tcl``) and read from SPEF, and ``STRIP_ECO_ROUTE`` selects an incremental or a full detailed route. Wires are destroyed after the incremental global route: destroyed ahead of it, the nets beside new cells were routed globally again and one came out at four times its capacitance (setup -174.9 ps). In that order the incremental route ends clean, keeps 16,023 of 16,106 untouched nets exactly and gives setup +28.4 ps and FF hold +2.1 ps, against +31.1 and +2.9 ps for the full route, which is two minutes faster and stays the default.
     - runs/strip_taps_1.rst (ECO route); runs/signoff_1.rst (first trial); runs/signoff_2.rst (the ECO of closing run 2: full route, 21,055 nets, setup +31.1 ps and FF hold +2.9 ps in the flow's own analysis)
   * - I9
     - The strip's GDS held the shapes of 98 cells twice or merged: the stream read each GDS file into the layout with KLayout's default rule, which adds a cell's shapes to a cell of the same name, and the PE's GDS carries the library cells that it places and vias of the same names as the strip's.
     - minor
     - ``scripts/stream_gds.py`` streams the strip: it reads each file with the rule that overwrites, after checking that every cell it shares with the layout has the same shapes. Four vias that the strip and the PE each generate under one name with other shapes, which the old stream had merged into both, are kept apart (the strip's renamed). ``scripts/check_gds_hierarchy.py`` now fails on a cell with doubled shapes (self-test case) and passes on the rebuilt strip with none.
     - runs/strip_taps_1.rst and runs/signoff_2.rst (``make check-gds-hierarchy``, in ``make signoff``)

ECO 1 review
------------

The change request for ECO 1 (MBIST status over AHB, status cleared when a
request is taken, IDCODE version 2) was reviewed against the requirements,
the released RTL, flow and sign-off configuration before the ECO was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Release 1.1 clears done and the fail flags only when the controller enters RUN, about 22 core cycles after the TAP's Update-DR, and a refused request never clears done. After a passing test and no core reset, a second test on a failing macro reads busy 0, done 1 and no fail flag in that window, over AHB and over the TAP at the fastest Capture-DR.
     - serious
     - Done, refused and the fail flags clear when the controller takes the arm bit (idle to claim), with no new flop. doc/interface.rst gives the core cycle from which the status belongs to the new request.
     - Bench of the patched copy (``test=mbist_fault``): two tests back to back without a core reset, the second with a planted fault, read over AHB and the TAP right after the second Update-DR, and a refused request read over both; each fails on release 1.1. The TAP's fastest Capture-DR comes 11 ``tck`` cycles after the request, after RUN, so over the TAP release 1.1 shows the old result only after a refused request, and AHB is where the old rule shows.
   * - E2
     - The frozen placement item leaves filler, tap and decap cells out, and an exception that matches no change fails the item, so listing the removed fillers as exceptions fails it.
     - serious
     - ``signoff/strip_eco1.toml`` lists under ``except`` only the logic cells that the ECO removes or replaces, as the frozen check prints them.
     - Sign-off ``frozen`` of strip_eco1: 7 of 7 on the development build (runs/strip_eco1.rst) and in closing run 3 and its release bars (runs/signoff_3.rst, runs/release_1_2.rst), 787 removed cells listed, none matching no change
   * - E3
     - With the strip's design file, the rtl, gatesim, mutants and coverage checks of the ECO would read the release 1.1 sources, and the new IDCODE and the bridge's new answers would fail rtl and gatesim.
     - serious
     - The ECO has a design file of its own, written by ``make eco1-src`` into the patched copy, naming the patched RTL, bench and model.
     - Sign-off ``rtl`` (6 of 6), ``gatesim`` (24 of 24) and ``mutants`` (30 of 30; control 19 of 20) of strip_eco1 on the patched sources: pass on the development build (runs/strip_eco1.rst) and in closing run 3 (runs/signoff_3.rst)
   * - E4
     - The record check can't run for a configuration with no row in runs/signoff.csv, and fails.
     - minor
     - strip_eco1 is recorded with ``--record`` on the first passing ECO build, and its rows are committed before the closing run.
     - The development build's sign-off was run with ``--record``, and its 17 rows are in runs/signoff.csv; sign-off ``record`` of strip_eco1 passes 19 of 19 in closing run 3 and in its release bars (runs/signoff_3.rst)
   * - E5
     - The strip's regions tile the core, so a new cell that joins no group has no legal site, and a kept wire on a pin beside a new cell stopped the router before (DRT-1231).
     - minor
     - The ECO places new cells through the strip's legalization step, which joins each to a region and locks every start cell, and destroys the wires of the nets beside new cells, found by query.
     - ECO stage logs: every new cell joined a region and 0 router violations in both steps, on the development build (runs/strip_eco1.rst) and in closing run 3, whose ECO reports equal the development build's; sign-off ``placement`` and ``routing`` pass in both (runs/signoff_3.rst)

Re-spin plan review
-------------------

The plan for release 1.3, a re-spin of the strip that recovers the top's
area, was reviewed against the requirements, the released timing notes,
clock tree script, run records and sign-off configurations before the work
began. H1 and H2 are answered by the merge of ECO 1 into the sources. H3 and
H4 are measured in runs/strip_hold_1.rst, and release 1.3 closes them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - ECO 1's bench reads its case files from the ECO's build folder (build/strip_eco1/src/tests/cases), so merged into tb/ as it stood, the pe and strip benches fail in every fresh clone with "$readmem file not found". The ECO's run with a fault in every macro stood only in the ECO's own run list.
     - serious
     - The merged bench reads tests/cases, the model regenerates every committed case file exactly, and the ECO's run is in both design files. The bench is frozen only once the merged sources pass CI.
     - CI on the merged sources in a fresh clone at 97496a0 (9 passed, 0 failed). Sign-off ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and ``gatesim`` at both levels on the completed bench (run bench_1, doc/verification.rst), gatesim on release 1.2's netlists. The model regenerates every case file exactly.
   * - H2
     - ``make eco1-src`` applies the ECO's patches forward, so on merged sources it stops, failing CI and ``make signoff``, and its base and frozen reference would become the re-spun strip.
     - serious
     - The ECO's flow left CI and ``make signoff`` with the merge, and lives at release 1.2's commit. The README names each release's commit and how to rebuild it in a worktree of its own.
     - CI at HEAD, which no longer runs the ECO's flow; the README's release table and rebuild steps. A worktree at release 1.2's commit with a build folder of its own ran ``make eco1-src`` and sign-off ``lock``, ``design`` and ``bench`` of strip_eco1, which passed.
   * - H3
     - The post-route tap swing returns. The strip's ECO stage routes every net again by default, the router rewrote kept clock nets in ECO 1 (about 12 ps at the west column), and the balance uses placement estimates, so routing the clock first with a wider rule does not by itself hold the taps. The swing cost 1,152 hold buffers, and the top's 13,935 other cells plus those are already over 15,000.
     - serious
     - A routed-tap trim after the last full route (tap delays retuned on extracted parasitics, the changed clock nets routed incrementally, then hold repair), or a skew sized to cover the measured swing at both corners.
     - Measured in runs/strip_hold_1.rst: tap arrivals at every stage (detailed routing brings the trunk's east half 30 to 49 ps earlier at FF) and hold buffers by stage (1,152 in the post-route ECO, 562 of them on the three pairs whose clocks part above the PE node). Trial 4 there: the routed-tap trim removes the swing but raises the ECO's repair to 1,770 buffers, and the clock pre-route was not carried past global route. Trial t7 takes the ECO's share to 367. Release 1.3's closing run closes it.
   * - H4
     - A PE output into its gap register at FF keeps about 165 ps of unshared clock on each side, so the 5% derate costs about 24 ps at zero nominal skew. Balancing on the PE's port registers does not remove that, and delaying the PE taps costs the paths that enter a PE straight from a strip port (``south_rx`` into ``u_pe1`` at +20.1 ps at FF).
     - moderate
     - The PE tap delay sized from the derate at each corner, a tree that shares more clock between each PE and its gap registers, and a budget for the ``south_rx`` inputs.
     - Measured in runs/strip_hold_1.rst: the derate costs 18 to 21 ps at FF on the common pairs, 22.5 to 24 ps where the clocks part one level below the root and 31 to 32 ps across it, and the PE's output registers launch about 27 ps before its latest register. Trials there: the port-register balance (t1), the PE delay from the derate with its cost on ``south_rx`` (t2), receiver taps (t3, t7). Release 1.3's closing run closes it.
