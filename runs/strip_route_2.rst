Strip back end 2: PEs on the track grid, routed to a GDS
========================================================

The PEs now stand on a common grid of the site and the M4 and M5 tracks,
0.432 um in x and 0.048 um in y, so every PE's pins land on the top's tracks
as they do on its own. This takes the gaps from 11.994 to 11.832 um and the
core to 704.8 x 141.5 um, and lifts the PEs 0.036 um off the core's south
edge. The run used a scratch copy of ``flow/strip/floorplan.tcl`` with that
change, then the committed scan, power grid and placement stages, and the
new back end. Pin access found every pin.

The stitch gave four chains of 8,460, 8,457, 8,446 and 8,441 flops (0.12%
from the mean), with 132 lockup latches and 24 TAP scan muxes. Each chain
enters on ``clk``, then runs through its ``hclk`` and ``tck`` flops in the
west column, because a scan input is timed against ``clk``.

The clock trunk was balanced on the mean of SS and FF with a 45 ps lead for
the PEs. The placed PE view still makes its clock pin a 594 fF load, which
switches with a 500 ps slew behind a ``BUFx24`` and scales less from SS to
FF than the register trees do. The taps after balancing (ps)::

    tap      SS     FF
    gap3   553.3  334.8
    west   541.3  330.0
    pe3    455.5  320.2

Global route then put the PEs about 30 ps later again, against the
registers, at both corners, from the vias down to that pin. Hold repair on
global-route parasitics stopped twice: the resizer legalizes its own buffers
there and ignores the regions (DPL-0036), and a 30 ps hold margin on the
placement estimate wanted more than 8,658 buffers (RSZ-0060). The route
stage now repairs on the placement estimate with a 5 ps margin and routes
the design again from the start, since the incremental router crashed on
the new nets (signal 11 in ``GlobalRouter::addDirtyNet``). For this run the
gate before detailed routing was opened to 80 ps so that the layout could be
finished. The fast-corner hold misses that remain are the lanes' data into
the PEs, such as::

    Startpoint: u_gap0/u_lane_b/data_q[8]$_DFF_P_
    Endpoint: u_pe0 (rising edge-triggered flip-flop clocked by clk)
            -39.6   slack (VIOLATED)

=====================================  ==========  ==========  ==========
Strip at SS and FF (ps)                place       clock tree  global route
=====================================  ==========  ==========  ==========
Setup WNS, SS                          +136.0      +7.3        +14.5
Hold WNS, SS                           +39.4       +4.9        +15.7
Hold WNS, FF                           not timed   -3.8        -39.6
Hold TNS, FF                           not timed   -3.8        -34,597
Hold buffers, stage total              0           3,056       956
Global route overflow                  not run     not run     0
=====================================  ==========  ==========  ==========

Detailed routing took four passes (1,771, 159, 97 and 0 violations), 33
minutes on four threads, and left no marker. Fill, extraction with the kit's
rules and the final reports followed. The GDS was streamed with the
platform's technology file and the routed PE's GDS (``build/pe/final.gds``)
merged, whose abstract is the same file as the placed one.

=====================================  ==============================
Finished strip                         run 2
=====================================  ==============================
Core (um)                              704.8 x 141.5
Cells, no fill or taps                 17,035 (4,012 hold buffers)
Signal wire (mm), router violations    225.5, 0
Setup WNS, SS, extracted (ps)          -43.3 (``east_rx0_valid`` into ``u_pe7``)
Hold WNS, SS and FF, extracted (ps)    -39.7 and -39.4
Slews over 320 ps, SS                  318 pins
=====================================  ==============================

The setup misses are the east ports into PE7, which carry up to four hold
buffers each, and the hold misses at both corners are PE outputs into the
north channel, which the 45 ps lead now clocks too early at SS. The slew
misses are long configuration and MBIST nets along the north channel, which
the electrical repair after timing repair (added to the route stage after
this run) is meant to catch.

Sign-off (``--only timing,layout`` on a scratch copy of
``signoff/strip.toml``) passed placement, grid, macros and routing. Every
timing check stopped on the placed PE view, which has no typical corner.
Timed with the routed PE's own views (slow, typical and fast), setup passed
in every mode and corner (+0.4 ps), and hold missed at TT and FF by at most
16 ps on 116 endpoints, scan paths in the north channel such as::

    hold/func/FF: -0.016114 ns, u_north4/rdata_q[14]$_DFF_P_/QN to u_north4/mbist_en_q$_SDFF_PN0_/SI

The registers on port paths stayed near their mean arrival at every corner,
and constrained and sdc passed. Clock-pin slew at TT missed on 5 of 4,080
pins (78 ps against 60, ``u_north1/rdata_q[9]$_DFF_P_/CLK``), and the four
shift-mode hold exceptions of ``sdc/strip.sdc`` (lines 162 to 165) match no
path.

Parasitics failed on 87 clock nets, because the trunk's nets had the same
names as their buffers, and the power and IR checks could not read the
netlist for the same reason (a Verilog module can't hold a wire and a cell
of one name). The clock stage now names those nets with an ``_out`` suffix.
With the routed PE's views, which carry 241 ps of clock insertion at SS on a
10 fF pin, the PE taps need their own balance again, and most of the hold
buffers on the lanes should go.

Not checked: the chains in simulation, drc and lvs, and the power and IR
checks of sign-off.
