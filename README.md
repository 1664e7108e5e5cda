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

![Routed strip](runs/strip_route.png)

The design is specified in doc/plan.rst and doc/interface.rst, and the
review findings with their tests are in doc/design_review.rst. Budgets and
constraints are derived in doc/timing.rst.

## Status

As of the commit that adds this text, the PE signs off: a whole
`signoff run signoff/pe.toml` gives SIGNOFF PASS on the routed PE
(runs/pe_signoff_1.rst), and a clean clone rebuilds it byte for byte
(runs/pe_rebuild_1.rst). The strip does not sign off yet. It is routed on the
routed PE's views, repaired by an ECO stage on the routed database and
streamed to a GDS with the PE's GDS merged (runs/strip_route_4.rst). Its
whole sign-off run ends in SIGNOFF OPEN, with every check passed but two: hold, which misses by 6.2 ps
at FF on three endpoints, and the well-tap check, which is a fault of the
command (see Tools). IR drop is 1.42% against the top's 1.9%, and DRC,
routing, equivalence, gatesim and mutants pass. Each miss stands in
signoff/pending with its figure.

Known weaknesses, each written up in the run named:

- Hold inside the PE has 0.3 ps at FF (runs/pe_signoff_1.rst).
- The PE's timing model gives one clock-to-output arc per pin, from the slow
  path, so the strip's hold checks from PE outputs are some 14 ps
  optimistic. Flat timing shows -16.3 ps at SS on such a path
  (runs/strip_flat_2.rst).
- The strip's clock balance looks registers up by the wrong kind of name and
  measures only the scalar ones, which leaves the west column late and the
  stream inputs in need of hold buffers (runs/strip_route_4.rst).
- One mutant of the strip survives: an output queue's count_two inverted in
  the load of its second entry. The issue rule never lets an output queue be
  full with an entry arriving, and with one entry the extra load only writes
  a slot that is read after it is loaded again, so no test can show it.

The RTL is frozen as of the commit that adds this paragraph (doc/plan.rst,
RTL freeze). The outline built from it is a PE of 75.0 x 129.5 um
(9,712.5 um2) and a strip of 705.9 x 142.6 um (100,631 um2). A later RTL
change needs a reason from a report, a review finding or a failing test.

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS, 1.25 ns, OCV and uncertainty, every mode, PE | +11.2 ps (routed, extracted) | runs/pe_signoff_1.rst |
| Hold at SS and FF, every mode, PE | +0.3 ps at FF, +8.9 ps at SS | runs/pe_signoff_1.rst |
| Setup and hold, strip | setup +2.1 ps at SS; hold -6.2 ps at FF on 3 endpoints, -1.1 ps at TT on 1 | runs/strip_route_4.rst |
| SLVT at most 28% of cells | PE 20.6% (placed); strip 0% (placed) | runs/pe_place_5.rst, scripts/count_cells.py |
| Static IR drop, 0.5% PE and 1.9% top at peak workload | PE 0.42%; strip 1.40% VDD, 1.42% VSS | runs/pe_signoff_1.rst, runs/strip_route_4.rst |
| Eight chains a PE within 2% of their mean | 466 to 467 flops, shift simulation passes on the final netlist | runs/pe_signoff_1.rst |
| Four strip chains within 2% of their mean | 8,441 to 8,460 flops, 0.12%; shift simulation passes on the final netlists of both levels | runs/strip_route_4.rst, scripts/scan_shift_sim.py |
| MBIST, 32 macros in under 10,000 core cycles | 2,770 cycles on RTL; passes on the final netlists of both levels in gatesim; 2,784 in our own check on the final PE netlist | bench `test=mbist`, scripts/mbist_netlist_sim.py |
| Issue rate 1.0 in every PE in the workload | 1.0 on RTL and on the final PE netlist | bench `test=workload` |
| Cells, about 24,000 a PE | 23,842 placed, 26,064 routed | runs/pe_pool_depth.rst |
| Cells, about 15,000 in the top | 12,171 placed | runs/strip_place_4.rst |
| PE at 54% utilization, channels at most 12 um | PE die 75.0 x 129.5 um at 54.0% placed; strip die 705.9 x 142.6 um (100,631 um2), gaps 11.8 um | runs/pe_floorplan.rst, runs/strip_route_3.rst |

Figures through an SRAM rest on its typical-only view with a 10% derate,
so they are estimates. The power figure of the PE (18.8 mW) comes from the
workload run on the final netlist.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform and its fakeram
macros, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and, for
`make model` only, the Debian package rumur.

One item of the command does not serve the strip. Its well-tap check
(lvs/wells) flattens the n-wells inside the PE copies, which it otherwise
leaves alone, but counts none of the PE's taps, so it flags all 2,336 of
them. That row stays open in signoff/pending with a reason that starts with
'tool:', and our own `scripts/check_wells.py` (`make check-wells`) stands in
for it on both levels' GDS.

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
| `make views` | the hand-off views of both levels in build/handoff/ |
| `make check-floorplan` | floorplan and scan targets of both levels |
| `make check-wells` | every n-well of both levels' GDS holds a tap |
| `make model` | the Murphi models of the credit link and the AHB bridge |
| `make ci` | the CI steps |

Each stage saves a database and is redone only when the content of its
inputs changes.
