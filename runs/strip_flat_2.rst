Flat timing, run 2
==================

``scripts/flat_timing.tcl`` read the final netlists of the PE (its sign-off
run, runs/pe_signoff_1.rst) and of the strip of runs/strip_route_4.rst, the
strip's extracted parasitics and the PE's own for each of the eight copies,
and ``sdc/strip.sdc`` in func mode with the clock tree built::

    FLOW_CORNER=SS FLAT_MODE=func PE_OUT=build/signoff/pe STRIP_OUT=<strip sign-off folder> \
        sta -no_init -exit scripts/flat_timing.tcl

The script now also reports the worst paths between registers, across the
PE boundary among them. Port paths read differently flat than at the strip
alone, because the port budgets count from the mean clock arrival of every
register that the session sees, and flat that mean takes in the PEs'
registers too.

================================  ==========  ==========  ==========
Func mode (ps)                    SS          FF          run 1, SS
================================  ==========  ==========  ==========
Setup WNS, all paths              +44.0       +282.8      +43.2
Hold WNS, all paths               -41.7       -31.2       -76.3
Setup WNS, between registers      +111.3      +360.8      not run
Hold WNS, between registers       -16.3       -6.2        not run
================================  ==========  ==========  ==========

Between registers, the worst hold at FF is the same scan step that the
strip's own sign-off reports (u_north6/rdata_q[8] to rdata_q[6], -6.2 ps).
At SS it runs from a PE's output register into a gap register::

    Startpoint: u_pe3/u_out2.entry0[61]$_DFF_P_
    Endpoint: u_gap2/u_south_tx/data_q[61]$_DFF_P_
            -16.3   slack (VIOLATED)

At the strip alone this path passes, since the PE's timing model gives a
single clock-to-output arc per pin, taken from its slow path, and so reads
the PE's outputs later than flat timing does (runs/strip_route_4.rst,
Weaknesses found). The port paths miss by up to 41.7 ps at SS on the
memory stream inputs, against the flat register mean. Only func mode was
run; shift, capture and mbist were not.
