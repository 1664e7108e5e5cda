Flat timing, run 1
==================

``scripts/flat_timing.tcl`` read the final netlists of both levels from their
sign-off runs (build/signoff/pe and build/signoff/strip), the strip's
extracted parasitics and the PE's own for each of the eight copies, and
``sdc/strip.sdc`` in func mode with the clock tree built::

    FLOW_CORNER=SS FLAT_MODE=func PE_OUT=build/signoff/pe STRIP_OUT=build/signoff/strip \
        sta -no_init -exit scripts/flat_timing.tcl

Every net of every copy was annotated (no "not found" warning).

==================  ==========  ==========
Func mode (ps)      SS          FF
==================  ==========  ==========
Setup WNS           +43.2       +281.8
Setup TNS           0           0
Hold WNS            -76.3       -48.5
==================  ==========  ==========

The worst hold paths are the ones that the strip's own sign-off also
reports, from the memory stream inputs into the west column's skid
buffers::

    Startpoint: mem_rx0_data[3] (input port clocked by clk)
    Endpoint: u_west/u_rx0/entry1[3]$_DFFE_PP_
            -76.31   slack (VIOLATED)

They read worse here than at the strip alone (-12.3 ps at SS), because the
input delays count from the mean clock arrival, and flat that mean takes in
every register inside the PEs, which the clock reaches some 250 ps later
than the west column. The hold ECO at the strip has to leave room for this.
Only func mode was run; shift, capture and mbist were not.
