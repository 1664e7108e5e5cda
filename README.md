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

![Routed strip, closing run](runs/strip_route.png)

The design is specified in doc/plan.rst and doc/interface.rst, and the
review findings with their tests are in doc/design_review.rst. Budgets and
constraints are derived in doc/timing.rst.

## Status

The figures below come from the closing run (runs/signoff_1.rst), which
built both levels from RTL to GDS in a clean clone at commit e4b30e1 with
`make signoff`, signed both off and ran our own checks and flat timing on the
final netlists.

The PE signs off: `signoff run signoff/pe.toml` gives SIGNOFF PASS on the
routed PE. In the closing run the strip's sign-off passed every check but
the well-tap check (lvs/wells). That check failed on the design, not on the
command: the strip's rows were tapped with another master than the PE's.
With one tap master at both levels, a development build of the strip from
an empty folder gives SIGNOFF PASS (runs/strip_taps_1.rst, at commit
0a90f6e), and signoff/pending is empty. The design is not yet signed off
from one closing run: a `make signoff` from a fresh clone at the present
flow, with our own checks and flat timing, has not run. Setup and hold pass
at every corner in every mode at both levels, and so does flat timing
through every PE copy in the closing run.

Known weaknesses, each written up in the run named:

- Hold margins at FF are small: +0.3 ps inside the PE in its own sign-off
  (+3.0 ps in flat timing) and +3.5 ps at the strip, on the south link's
  credit input into `u_gap2` (runs/signoff_1.rst).
- Detailed routing moves the clock trunk's taps apart after the clock tree
  stage has balanced them. The west branches run beside the stream and AHB
  buses at about twice the wire capacitance of the eastern ones, and on a
  scratch build the east taps came out up to 35 ps earlier than at global
  route (runs/strip_route_5.rst).
- The ECO stage routes every net again. It now reads parasitics extracted
  in a stage of its own, and an incremental route (`STRIP_ECO_ROUTE =
  incremental`) ends clean keeping 16,023 of 16,106 untouched nets, but it is
  two minutes slower and 2.7 ps of setup worse, so it is not the default
  (runs/strip_taps_1.rst).
- `drt::check_drc` on a routed database read back from disk reports markers
  where the router ended with none: 120 on the strip's route database and
  100 on its final one, most between shapes of one net, none at a PE pin,
  and the same count after extraction. On the PE, none of those that lie in its sign-off DRC windows
  has a judged deck marker near it, and most are of an end-of-line keep-out
  rule that the deck does not have. Why the router's own count differs is
  not found, and sign-off's DRC reads a fifth of the strip's windows
  (runs/strip_taps_1.rst, `make drc-markers`).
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
| Setup at SS, 1.25 ns, OCV and uncertainty, every mode | PE +11.2 ps; strip +29.9 ps | runs/signoff_1.rst |
| Hold at SS, TT and FF, every mode | PE +0.3 ps at FF, +5.6 ps at TT, +8.9 ps at SS; strip +3.5 ps at FF, +11.7 ps at TT, +16.9 ps at SS | runs/signoff_1.rst |
| Flat timing through every PE copy, every mode | setup +30.3 ps at SS; hold +16.1 ps at SS, +3.0 ps at FF | runs/signoff_1.rst |
| Clock-pin slew at most 60 ps at TT | PE 46.4 ps; strip 42.0 ps | runs/signoff_1.rst |
| Port registers within 62.5 ps of the clock mean | PE 24.0 ps; strip 42.2 ps at SS | runs/signoff_1.rst |
| SLVT at most 28% of cells | PE 18.9% of 26,064 final cells; strip 0% | runs/signoff_1.rst, scripts/count_cells.py |
| Static IR drop, 0.5% PE and 1.9% top at peak workload | PE 0.42% VDD, 0.39% VSS; strip 1.40% VDD, 1.44% VSS | runs/signoff_1.rst |
| Static IR drop at the hierarchy, 3% at 1.25 times peak power | 2.28% VDD, 2.29% VSS (PE and strip drops summed, then scaled) | runs/signoff_1.rst, scripts/ir_hierarchy.py |
| Eight chains a PE within 2% of their mean | 466 to 467 flops; shift simulation passes on the final netlist | runs/signoff_1.rst |
| Four strip chains within 2% of their mean | 8,441 to 8,460 flops, 0.12% from the mean; shift simulation passes on the final netlists | runs/signoff_1.rst, scripts/scan_shift_sim.py |
| MBIST, 32 macros in under 10,000 core cycles | 2,770 cycles on RTL; 2,784 on the final netlists of both levels | runs/signoff_1.rst, scripts/mbist_netlist_sim.py |
| Issue rate 1.0 in every PE in the workload | 1.0 on RTL (bench); the workload test passes on the final netlists of both levels (gatesim) | runs/signoff_1.rst |
| Cells, about 24,000 a PE | 26,064 placed in the final PE | runs/signoff_1.rst |
| Cells, about 15,000 in the top | 17,838 placed in the final strip | runs/signoff_1.rst |
| Power at the workload | PE 18.8 mW; strip 158.2 mW | runs/signoff_1.rst |
| DRC, routing, LVS | pass at both levels; the strip's lvs/wells failed in the closing run and passes with one tap master | runs/signoff_1.rst, runs/strip_taps_1.rst |
| PE at 54% utilization, channels at most 12 um | PE die 75.0 x 129.5 um at 54.0% placed; strip die 705.9 x 142.6 um, gaps 11.8 um | runs/pe_floorplan.rst, runs/strip_route_3.rst |

Figures through an SRAM rest on its typical-only view with a 10% derate,
so they are estimates.

The integration notes for the chip (placement, clocks, resets, constraints,
links between strips, scan, MBIST and power) are in doc/integration.rst.

## Release 1.0

Release 1.0 is tagged `v1.0` and recorded in runs/release_1_0.rst. Its views
come from the closing run's databases (`make views HANDOFF_RUN=signoff_1`).
The release bars (`signoff run --release`) pass at the PE and fail at the
strip on the well-tap row alone, so the release goes out with that row in
signoff/pending and the design is not signed off.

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
| `make strip-gds` | the routed strip and its GDS |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff run` at each level, our own checks on the final netlists and flat timing |
| `make views` | the hand-off views of both levels in build/handoff/ (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC for each mode, chain maps), with a manifest; `HANDOFF_RUN` names the run |
| `make release` | `make signoff`, then the views and the release bars (`signoff run --release`) of both levels; it fails while signoff/pending holds a row |
| `make flat-timing` | flat timing through every PE copy in every mode, from the sign-off netlists and parasitics, into build/flat/ |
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
