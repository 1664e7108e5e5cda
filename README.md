# Wehrlite-PE

Wehrlite-PE is a strip of eight triggered-instruction SIMD processing
elements for a spatial dataflow accelerator, built in ASAP7 for 800 MHz at
the SS corner. Each PE (module `pe`) is a hardened partition with a pool of
17 guarded instructions, four input and four output queues, eight 64-bit
registers, two 32-bit lanes and a 4 KB scratchpad, and it is placed eight
times under the top level (module `strip`). The top holds the link stages,
two memory stream ports, an AHB-Lite slave that loads the pools, an IEEE
1149.1 TAP and the MBIST controller for the 32 SRAM macros. Every flop is
scanned.

![Routed strip, closing run 2](runs/strip_route.png)

The design is specified in doc/plan.rst and doc/interface.rst, and the
review findings with their tests are in doc/design_review.rst. Budgets and
constraints are derived in doc/timing.rst.

## Status

The design is signed off as release 1.2 (runs/release_1_2.rst): the PE of
release 1.1 and the strip with ECO 1 (sections ECO 1 in the sources and
Releases below). The figures below come from closing run 3
(runs/signoff_3.rst), which built the PE, the strip and the ECO from RTL to
GDS in a fresh clone at commit 1fcf74e with an empty build folder, with
`make -j2 signoff`. In that run `signoff run` gave SIGNOFF PASS on
signoff/pe.toml, signoff/strip.toml and signoff/strip_eco1.toml (as they
stood at that commit), with signoff/pending empty, and our own checks and
flat timing through every PE copy passed in every mode on both strips. The
release bars (`signoff run --release`) pass on pe and strip_eco1 on the same
databases. Flat timing and the shift crossings of the PE and the ECO'd strip
come from a rebuild of those databases at release 1.2's commit, which gave
closing run 3's sign-off slacks to the last digit, with the SRAM macros
derated by 10% as in the PE's sign-off (runs/flat_derate_1.rst).

Known weaknesses, each written up in the run named:

- Hold margins at FF are small: +0.3 ps inside the PE in its own sign-off
  (+3.0 ps in flat timing) and +2.1 ps at the ECO'd strip, on the memory
  stream input `mem_rx1_data[12]` into `u_west/u_rx1`, which flat timing
  reads at +1.7 ps. Across a PE boundary flat timing reads +3.7 ps
  (runs/signoff_3.rst, runs/flat_derate_1.rst).
- On the strip from the merged sources, hold at FF is +2.8 ps, from
  `u_north4/wdata_q[12]` to `u_north5/wdata_q[12]`, which flat timing reads
  at +2.6 ps. The hold step buffers its endpoints to 10 ps, but its
  incremental route rewrote the wires of 22 clock nets that it was to keep,
  the clk trunk taps among them (runs/strip_merged_1.rst).
- The top has 17,974 placed cells against an estimate of 15,000, and 4,043
  of them are hold buffers: 2,883 from the clock tree stage, 4 from route,
  1,152 from the post-route ECO and 4 from ECO 1. Most mend paths from PE
  outputs into the top's registers, because the clock tree balances each PE
  on its latest register while its output registers are clocked about 27 ps
  earlier at FF (runs/strip_hold_1.rst).
- Detailed routing moves the clock trunk's taps apart after the clock tree
  stage has balanced them. The west branches run beside the stream and AHB
  buses at about twice the wire capacitance of the eastern ones, and on a
  scratch build the east taps came out up to 35 ps earlier than at global
  route (runs/strip_route_5.rst).
- The strip's own ECO stage routes every net again. It now reads parasitics
  extracted in a stage of its own, and an incremental route
  (`STRIP_ECO_ROUTE = incremental`) ends clean keeping 16,023 of 16,106
  untouched nets, but it is two minutes slower and 2.7 ps of setup worse, so
  it is not the default (runs/strip_taps_1.rst).
- ECO 1's route rewrote the wires of 27 kept clock nets, the trunk among
  them, which moved the west column's clock by about 12 ps and called for a
  second hold step. The top's wire length grew by 6%, and the worst slew,
  312.7 ps against 320 ps, is on a net that the ECO added. Its cone
  comparison is structural, so it replaced 210 register inputs where 72
  differ in function (runs/strip_eco1.rst, runs/signoff_3.rst). Release 1.2's
  bench reads its case files from the ECO's build folder; the merged bench
  reads tests/cases.
- `drt::check_drc` reports markers on routed databases where the router
  ended with none: 147 on the ECO'd strip's final database (100 on release
  1.1's), most between shapes of one net, none at a PE pin. They are there in
  the router's own session too: routed and checked in one session, the PE
  gave 358 markers against the router's count of 0, the same report as after
  reading the database back. None of those inside the sign-off DRC windows
  has a deck marker near it that sign-off fails on, and most are of an
  end-of-line keep-out rule that the deck does not have. Sign-off's DRC reads
  a fifth of the strip's windows (runs/signoff_2.rst, runs/signoff_3.rst,
  `make drc-markers`).
- One mutant of the strip survives: an output queue's count_two inverted in
  the load of its second entry. The issue rule never lets an output queue be
  full with an entry arriving, and with one entry the extra load only writes
  a slot that is read after it is loaded again, so no test can show it.

The RTL is frozen (doc/plan.rst, RTL freeze). The outline built from it is a
PE of 75.0 x 129.5 um (9,712.5 um2) and a strip of 705.9 x 142.6 um
(100,631 um2). A later RTL change needs a reason from a report, a review
finding or a failing test.

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS, 1.25 ns, OCV and uncertainty, every mode | PE +11.2 ps; strip +25.2 ps | runs/signoff_3.rst |
| Hold at SS, TT and FF, every mode | PE +0.3 ps at FF, +5.6 ps at TT, +8.9 ps at SS; strip +2.1 ps at FF, +11.8 ps at TT, +16.3 ps at SS | runs/signoff_3.rst |
| Flat timing through every PE copy, every mode | setup +25.7 ps at SS; hold +16.1 ps at SS, +1.7 ps at FF | runs/flat_derate_1.rst |
| Clock-pin slew at most 60 ps at TT | PE 46.4 ps; strip 42.0 ps | runs/signoff_3.rst |
| Port registers within 62.5 ps of the clock mean | PE 24.0 ps; strip 47.4 ps at SS | runs/signoff_3.rst |
| SLVT at most 28% of cells | PE 18.9% of 26,064 final cells; strip 0% | runs/signoff_3.rst, scripts/count_cells.py |
| Static IR drop, 0.5% PE and 1.9% top at peak workload | PE 0.42% VDD, 0.39% VSS; strip 1.40% VDD, 1.48% VSS | runs/signoff_3.rst |
| Static IR drop at the hierarchy, 3% at 1.25 times peak power | 2.28% VDD, 2.34% VSS (PE and strip drops summed, then scaled) | runs/signoff_3.rst, scripts/ir_hierarchy.py |
| Eight chains a PE within 2% of their mean | 466 to 467 flops; shift simulation passes on the final netlist | runs/signoff_3.rst |
| Four strip chains within 2% of their mean | 8,441 to 8,460 flops, 0.12% from the mean; shift simulation passes on the final netlists | runs/signoff_3.rst, scripts/scan_shift_sim.py |
| MBIST, 32 macros in under 10,000 core cycles | 2,770 cycles on RTL; 2,784 on the final netlists of both levels, read over the TAP and over AHB | runs/signoff_3.rst, scripts/mbist_netlist_sim.py |
| Issue rate 1.0 in every PE in the workload | 1.0 on RTL (bench); the workload test passes on the final netlists of both levels (gatesim) | runs/signoff_3.rst |
| Cells, about 24,000 a PE | 26,064 placed in the final PE | runs/signoff_3.rst |
| Cells, about 15,000 in the top | 17,974 placed in the final strip | runs/signoff_3.rst |
| Power at the workload | PE 18.8 mW; strip 158.2 mW | runs/signoff_3.rst |
| DRC, routing, LVS | pass at both levels, the well-tap item included | runs/signoff_3.rst |
| PE at 54% utilization, channels at most 12 um | PE die 75.0 x 129.5 um at 54.0% placed; strip die 705.9 x 142.6 um, gaps 11.8 um | runs/signoff_3.rst (die sizes), runs/pe_floorplan.rst, runs/strip_route_3.rst |

Figures through an SRAM rest on its typical-only view with a 10% derate,
so they are estimates.

The integration notes for the chip (placement, clocks, resets, constraints,
links between strips, scan, MBIST and power) are in doc/integration.rst.

## Since release 1.2

The work after release 1.2 prepares release 1.3, a re-spin of the strip
that recovers the top's area. The re-spin's clock and route settings are not
laid out or signed off yet; the strip from the merged sources with the
default settings is (row below).

| Item | State | Commit, run |
|---|---|---|
| ECO 1 in the sources (section below) | done; CI passes on the merged sources in a fresh clone | 4e1c69f; CI at 97496a0 and d967a18 |
| Bench complete, then frozen: tb/ and the bench's case files in tests/cases stay as they are through the re-spin | done; audit and results in doc/verification.rst; lines and branches 100% at both levels, mutants 30 of 30, strip control mutants 19 of 20 (survivor 101 shown unreachable), gatesim 24 of 24 at both levels on release 1.2's netlists | 6ec829c, run bench_1 |
| Cause of the top's hold buffers (design review H3, H4) | measured; H3 and H4 stay open until release 1.3's closing run | runs/strip_hold_1.rst, on closing run 3's databases with the scripts of 303a413 to d967a18 |
| Flat timing and shift crossings derate the SRAM macros by 10%, as the PE's sign-off does (scripts/flat_timing.tcl takes the PE's library-cell derates from its constraints) | done; on rebuilt release 1.2 databases every figure is unchanged, and the worst path from a macro loses 10.9 ps | runs/flat_derate_1.rst |
| Re-spin plan | trial run t7 reaches 650 hold buffers and 14,516 placed top cells through the post-route ECO on the flow's own reports; flat timing, power and sign-off not yet measured | runs/strip_hold_1.rst, Plan for release 1.3 |
| The strip from the merged sources, laid out by `make signoff`: the TAP's scan muxes take scan_en after its port buffer, and a hold step after the ECO buffers the endpoints under 10 ps at FF | done; SIGNOFF PASS on pe and strip (strip setup +63.6 ps at SS, hold +2.8 ps at FF, +10.2 ps at TT, 17,303 placed cells), recorded in runs/signoff.csv; own checks pass; flat hold at FF +2.6 ps, +6.0 ps across a PE boundary; built in the working tree, not yet from a fresh clone | c93be92, runs/strip_merged_1.rst |

The clock tree and route settings of the trials are in flow/strip/cts.tcl,
flow/strip/clock_route.tcl and flow/strip/tap_trim.tcl. With them unset the
clock tree stage gives closing run 3's database byte for byte and global
route gives its reports exactly, so no default has changed.

## ECO 1 in the sources

ECO 1 (MBIST status over AHB, the MBIST result cleared when a request is
taken, IDCODE version 2; doc/design_review.rst, E1) is part of rtl/, tb/,
model/ and tests/cases. Its extra bench run, a planted fault in every macro
so that every bit of MBIST_FAIL is seen set, is in both design files. The
PE's RTL did not change, and its synthesized netlist is the same as release
1.1's apart from the source paths in its attributes. The strip synthesizes
to the netlist that ECO 1 laid into the released database.

The ECO's own flow (eco/eco1.mk and eco/eco1/, with its patches, cone
comparison and layout steps, and signoff/strip_eco1.toml) applies to release
1.1's sources, so on the merged ones it stays in the tree outside make and
CI. It runs at release 1.2's commit c3ec1d0, where the Makefile includes it
(see Releases). The locked limits signoff/strip_eco1.limits.toml stay beside
the others. One file of it serves make: the strip's hold step
(flow/strip/hold.tcl) takes its incremental route from
eco/eco1/stage_route.tcl.

At HEAD `make signoff` therefore lays out the strip from the merged RTL as a
new layout. Its first build (runs/strip_merged_1.rst) gives SIGNOFF PASS on
pe and strip; it is not a release, and the figures above stay those of
release 1.2.

## Releases

Tags may not travel with a clone, so each release is named by its commit.

| Release | Commit | Databases built at | Record | Sign-off and views |
|---|---|---|---|---|
| 1.2 | c3ec1d0ab48d7039191e6e3297abf62fb679bd05 (tag v1.2) | 1fcf74e3a4e04a082ca1a3573e23765b467301ad | runs/release_1_2.rst | `make -j2 signoff`, `make release-check-eco1`, `make eco1-views HANDOFF_RUN=signoff_3` |
| 1.1 | 9d5090333e0c761d8d013e9317523c631c20d837 (tag v1.1) | 60616a724ea198dfcca45eeb2315e5883eddc5cc | runs/release_1_1.rst | `make signoff`, `make release-check`, `make views HANDOFF_RUN=signoff_2` |
| 1.0 | 7f0b3dadfe2e42729563c99a7aa145416d42e776 (tag v1.0) | e4b30e16dd4cb9f2e14a260a1165ef9cd9455e68 | runs/release_1_0.rst | `make signoff`, `make release-check`, `make views HANDOFF_RUN=signoff_1` |

The commits between a release's build and the release itself add records,
documents and picture scripts only, as each record says. A release is
rebuilt in a worktree of its own at its commit, with a build folder of its
own, by the targets that its record names, for example:

    git worktree add ../wehrlite-1.2 c3ec1d0ab48d7039191e6e3297abf62fb679bd05
    cd ../wehrlite-1.2
    mkdir -p /var/cache/wehrlite-1.2 && ln -s /var/cache/wehrlite-1.2 build
    make -j2 signoff SIGNOFF_FLAGS="-j 7"
    make release-check-eco1 SIGNOFF_FLAGS="-j 7"
    make eco1-views HANDOFF_RUN=signoff_3

Release 1.2 is the PE of release 1.1 and the strip with ECO 1, laid into a
copy of release 1.1's final strip database. Release 1.1 has both levels
signed off. Release 1.0 went out with the strip's well-tap item open, which
a tap master other than the PE's caused.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform and its fakeram
macros, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and, for
`make model` only, the Debian package rumur.

The well-tap item (lvs/wells) once stood open at the strip as a fault of the
command. Its cause lay in the design: the strip's rows were tapped with
another master than the PE's, and the item counts a tap by a master that the
level's own database places. Both levels now take one tap master
(`flow/common/tap.tcl`), and the item passes (runs/strip_taps_1.rst). Our
own `scripts/check_wells.py` (`make check-wells`) and
`scripts/check_gds_hierarchy.py` (`make check-gds-hierarchy`) stay among the
own checks of `make signoff`.

## Tests

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs:

- `signoff run --only lock,design,bench,coverage,mutants` at both levels,
- the PE flow through placement (`make pe pe-views`), which stops on an
  unconstrained endpoint, a constraint that matches nothing, an illegal macro
  or an unconnected supply,
- `signoff run --early` on the placed PE and on the strip's synthesized
  netlist,
- `scripts/check_floorplan.py` on the placed PE, with its own bad case, and
  the flow checks' own bad cases (`make flow-selftest`).

It ends with a line `N passed, N failed`.

## Layout of the repository

| Path | Contents |
|---|---|
| rtl/ | the RTL, one module per file |
| tb/ | the top-level testbench, our SRAM models and cell models for our own runs |
| model/ | the reference model, the case generator and the Murphi models |
| tests/cases/ | generated bench cases and the bad inputs of our own checks |
| sdc/ | constraints by level and mode |
| flow/ | synthesis settings and our own Tcl stages, by level |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| designs/ | the design files that sign-off reads |
| runs/ | the table of runs, run records and layout pictures |
| doc/ | the plan, the interface, timing budgets and the design review |

## Make targets

| Target | Result |
|---|---|
| `make pe` | PE synthesized, floorplanned, scanned, gridded and placed in build/pe/ |
| `make pe-views` | the placed PE's LEF abstract and Liberty models |
| `make strip` | the strip through placement in build/strip/ |
| `make pe-finish pe-final-views` | the routed PE, its GDS and hand-off views |
| `make strip-eco` | the routed strip after the ECO stage (clock-pin slew, slew and hold on extracted parasitics) |
| `make strip-hold` | the routed strip after the hold step (hold buffers in front of the endpoints under 10 ps at FF on the parasitics of the ECO's route, and an incremental route of the nets they touch) |
| `make strip-gds` | the routed strip and its GDS |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` on pe and strip, with our own checks, flat timing and the shift crossings |
| `make views` | the hand-off views of both levels in build/handoff/ (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for each mode, chain maps), with a manifest; `HANDOFF_RUN` names the run |
| `make release` | `make signoff`, then the views and the release bars (`signoff run --release`) of both levels; it fails while signoff/pending holds a row |
| `make hold-classes`, `make tap-arrivals`, `make pe-port-clocks` | the top's hold buffers by stage and path, every tap's clock arrival at every stage, and the PE's port register clocks, read from a build of release 1.2 (`HOLD_RUN`) into build/hold/ |
| `make strip-clock-image` | the picture of a strip database's clk tree (`CLOCK_IMAGE_DB`, `CLOCK_IMAGE`) |
| `make flat-timing` | flat timing through every PE copy in every mode, from the sign-off netlists and parasitics, into build/flat/ |
| `make shift-crossings` | shift-mode slacks between the strip's three clocks, on the same netlists and parasitics, into build/flat/ |
| `make macro-paths` | the worst setup and hold paths launched by an SRAM macro, with the derate on its read arc, into build/flat/ |
| `make check-floorplan` | floorplan and scan targets of both levels |
| `make check-scan-pe`, `make check-scan-strip` | the scan shift simulation through every chain |
| `make check-mbist` | MBIST of all 32 macros through the TAP, on RTL or the final netlists |
| `make check-x-reset` | no control output is unknown after each reset |
| `make check-cells-final` | cell counts, SLVT share and chain balance of the final databases |
| `make check-wells` | every n-well of both levels' GDS holds a tap |
| `make check-gds-hierarchy` | each PE copy in the strip's GDS is the PE's own cell |
| `make check-ir-hierarchy` | IR drop of the PE and the strip summed per rail, against 3% at 1.25 times peak power |
| `make chain-map` | the scan chain maps of both levels |
| `make model` | the Murphi models of the credit link and the AHB bridge |
| `make ci` | the CI steps |

Each stage saves a database and is redone only when the content of its
inputs changes.
