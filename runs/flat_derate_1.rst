Flat timing with the SRAM macros' own derate
============================================

Flat timing (``scripts/flat_timing.tcl``) links both final netlists, so the
32 SRAM macros are timed as cells. The run read only the strip's
constraints, which derate every cell by 5%, while the 10% derate of the
macros, whose views are typical only, stood only in the PE's constraints.
Every path from a macro was therefore credited about 11 ps, at SS for setup
and at FF for hold. ``scripts/shift_crossings.tcl`` loads the design through
the flat script and had the same fault. Every other session of ours that
times the macros reads the PE's constraints (the PE's flow, its views and
hand-off files, and ``scripts/pe_port_clocks.tcl``), and the strip's flow,
its hand-off files and the hold and clock scripts time the PE as its Liberty
view, which those constraints derate. The files that link a netlist were
found by a search for ``read_verilog`` and ``link_design`` in scripts/ and
flow/.

Fix
---

The flat script now reads the library-cell derates of the PE from its own
constraints (``PE_SDC``, sdc/pe.sdc), applies them after the strip's, and
prints one line for each derated cell with the number of its instances. It
stops on a derate line it can't read, a derate that matches no library cell,
a cell with only an early or a late derate, or one that reaches no instance.
``scripts/flat_summary.py`` fails a report without such a line or with
derates unlike the other reports', and ``make flat-timing`` passes
``PE_SDC``. The shift crossings have their own target, ``make
shift-crossings``, which ``make signoff`` runs after flat timing.
``scripts/macro_paths.tcl`` (``make macro-paths``) prints the worst paths
launched by a macro, with the delay of the macro's read arc on the path and
with its derate set to 1.

The run
-------

The databases of release 1.2 were rebuilt at its commit c3ec1d0 in a
worktree with an empty build folder, with the settings of closing run 3
(runs/signoff_3.rst): ``make pe-finish pe-final-views`` (NUM_CORES 8), then
``signoff run -j 7 signoff/pe.toml`` beside ``make strip-gds`` with the final
PE views (STRIP_THREADS 4), ``make eco1-src eco1-gds eco1-except-check``
(ECO1_THREADS 8), and ``signoff run -j 8 signoff/strip_eco1.toml --only
timing --out build/signoff/strip_eco1`` for the ECO'd strip's sign-off
netlist and parasitics (2026-12-24, 03:53 to 06:50).

The PE's sign-off gave SIGNOFF PASS with 29 passed and closing run 3's
figures (setup +11.2 ps at SS, hold +0.3 ps at FF). The ECO'd strip's timing
group gave closing run 3's slacks to the last digit::

    setup_slack_ns 0.025178, hold_slack_ns 0.002053,
    hold_slack_func_TT_ns 0.011806, hold_slack_func_SS_ns 0.016277

On those netlists and parasitics, flat timing in every mode at SS and FF,
the shift crossings at SS and FF, and ``scripts/macro_paths.tcl`` in func
mode at SS and FF each ran twice in sta, three or four sessions side by
side: once with the flat script of c3ec1d0 (before; the macro paths script
sourced it there) and once with the new ones (after). Each session took 3.5
to 5.6 minutes.

A path from a macro
-------------------

The worst hold path launched by a macro at FF runs from
``u_pe1/u_field0/u_macro`` (``fakeram_32x46``) into ``u_pe1/x1_tag[1]``,
whose library delay from ``clk`` to ``rd_out[39]`` is 218.0 ps. Before, the
path reads it at 0.95 of that::

       5.09  305.27 ^ u_pe1/u_field0/u_macro/clk (fakeram_32x46)
     207.10  512.37 v u_pe1/u_field0/u_macro/rd_out[39] (fakeram_32x46)
             513.03   data arrival time
    macro func FF hold 193.7 u_pe1/u_field0/u_macro/clk u_pe1/u_field0/u_macro/rd_out[39] path 207.10 library 218.00 ratio 0.950

and after, at 0.90::

       5.09  305.27 ^ u_pe1/u_field0/u_macro/clk (fakeram_32x46)
     196.20  501.47 v u_pe1/u_field0/u_macro/rd_out[39] (fakeram_32x46)
             502.13   data arrival time
    macro func FF hold 182.8 u_pe1/u_field0/u_macro/clk u_pe1/u_field0/u_macro/rd_out[39] path 196.20 library 218.00 ratio 0.900

At SS the worst setup path from a macro, ``u_pe2/u_lsu.u_bank0/u_macro``
(``fakeram_256x64``) into ``u_pe2/x1_a[7]``, reads the read arc at 228.90 ps
before and 239.80 ps after (ratios 1.050 and 1.100), and its slack falls from
+351.2 to +340.3 ps. The worst hold path from a macro at SS falls from +195.4
to +184.5 ps.

Before and after
----------------

===================================  ===============  ===============
Figure (ps)                          Before           After
===================================  ===============  ===============
Setup at SS, all paths               +25.7            +25.7
Setup at SS, between registers       +111.3           +111.3
Hold at SS, all paths                +16.1            +16.1
Hold at SS, across a PE boundary     +19.2            +19.2
Hold at FF, all paths                +1.7             +1.7
Hold at FF, inside a PE              +3.0             +3.0
Hold at FF, across a PE boundary     +3.7             +3.7
Shift setup at SS, all paths         +810.5           +810.5
Shift setup, ``clk`` into ``hclk``   +4,283.3         +4,283.3
Shift hold, ``scan_en`` into         +278.8, +246.8   +278.8, +246.8
``hclk`` and ``tck`` at FF
Worst setup from a macro, SS         +351.2           +340.3
Worst hold from a macro, FF          +193.7           +182.8
===================================  ===============  ===============

``make flat-timing``, ``make shift-crossings`` and ``make macro-paths`` at
ff446a0, run afterwards on the same netlists and parasitics, gave the same
``flat``, ``derate``, ``crossing`` and ``macro`` lines as the sessions above,
and ``make ci`` in a fresh clone at ff446a0 passed (9 passed, 0 failed,
14 minutes).

Every ``flat`` line of the eight reports and every ``crossing`` line of the
two shift-crossing reports is the same before and after, and the same as in
closing run 3. The worst paths of every check start at a port or a register,
and the macros' paths keep some 180 ps of hold and 340 ps of setup, so the
11 ps do not reach a figure. The summary after::

    mode     corner check           all    registers  pe-internal  pe-boundary
    func     SS     setup         +25.7       +111.3
    func     SS     hold          +16.1        +16.1        +16.1        +19.2
    func     FF     hold           +1.7         +3.0         +3.0         +3.7
    shift    SS     setup        +810.5      +4283.3
    derate fakeram_256x64: early 0.90, late 1.10, on 16 instances
    derate fakeram_32x46: early 0.90, late 1.10, on 16 instances
    flat_summary: PASS, 40 figures from 4 modes

Hold at SS and FF in shift, capture and mbist, and setup in capture and
mbist, equal func's.

Checks on bad inputs
--------------------

- Flat timing in func mode at FF with a copy of sdc/pe.sdc without its four
  macro lines stops::

      Error: flat_timing.tcl, 122 flat_timing: no library-cell derate in .../pe_no_macro_derate.sdc

- ``scripts/checks_selftest.py`` gives ``flat_summary.py`` a set of reports
  of which one has no derate line, and it fails with ``FAIL func FF: no
  library-cell derate line`` (68 of 68 cases pass).
- The reports of c3ec1d0's flat script, which print no derate line, fail
  the new summary in the same way.

Failures
--------

Two first versions of ``scripts/macro_paths.tcl`` ended in a segmentation
fault of sta: one in ``report_dcalc`` on the macro's read arc, the other
reading a path's slack after the derate change had freed the path. The
committed version reads the slack first and takes the library delay from
the pins' arrivals.

Not run
-------

- The rest of the ECO'd strip's sign-off (only its timing group ran), the
  released strip's sign-off and its flat timing, our own checks and the
  hand-off views. Nothing in them reads the flat script.
- The ``macro`` lines come from func mode only.
