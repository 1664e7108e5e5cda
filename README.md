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

![Placed strip](runs/strip_place.png)

The design is specified in doc/plan.rst and doc/interface.rst, and the
review findings with their tests are in doc/design_review.rst. Budgets and
constraints are derived in doc/timing.rst.

## Status

The design is not signed off. Both levels are placed at full size from
committed scripts. The PE's clock tree, routing and GDS stages exist and are
being brought up, and no full `signoff run` has been made at either level.

| Target (specification) | Measured | Run |
|---|---|---|
| Setup at SS, 1.25 ns, OCV and uncertainty, placed PE | WNS +0.5 ps | runs/pe_place_5.rst |
| Setup at SS, placed strip (PE Liberty model) | WNS +136.0 ps | runs/strip_place_4.rst |
| Hold at SS and FF | not measured with a clock tree yet | |
| SLVT at most 28% of cells | PE 20.6%; strip not measured | runs/pe_place_5.rst |
| Static IR drop within 3% at 1.25 times peak power | not measured | |
| Eight chains a PE within 2% of their mean | 466 to 467 flops, 0.1% | runs/pe_place_5.rst |
| Four strip chains within 2% of their mean | not stitched in the committed flow | |
| MBIST, 32 macros in under 10,000 core cycles | 2,784 cycles on RTL | bench run `test=mbist` |
| Issue rate 1.0 in every PE in the workload | 1.0 on RTL | bench run `test=workload` |
| Cells, about 24,000 a PE | 23,842 placed | runs/pe_pool_depth.rst |
| Cells, about 15,000 in the top | 12,171 placed | runs/strip_place_4.rst |
| Outline from 54% PE utilization, channels at most 12 um | PE 75.0 x 129.5 um at 54.0%, strip 706 x 141.5 um | runs/pe_floorplan.rst |

Figures from placement use placement parasitics and ideal clocks, and every
path through an SRAM rests on its typical-only view, so they are estimates.
Open items stand in signoff/pending.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform and its fakeram
macros, Yosys, Verilator, Icarus Verilog, KLayout, Python 3 and, for
`make model` only, the Debian package rumur.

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
| `make check-floorplan` | floorplan and scan targets of both levels |
| `make model` | the Murphi models of the credit link and the AHB bridge |
| `make ci` | the CI steps |

Each stage saves a database and is redone only when the content of its
inputs changes.
