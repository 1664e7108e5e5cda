Strip placement, run 4: the PE at depth 17
==========================================

With ``POOL_DEPTH`` 17 the PE shrank to 75.0 x 129.5 um (runs/pe_place_5.rst),
and the strip was placed again from the new abstract and Liberty model with
``make strip``. The floorplan reads the PE's size from its LEF, so no script
changed. The strip core is now 706 x 141.5 um, 5.0:1.

=======================  ===========  ===========
Figure                   Run 3        Run 4
=======================  ===========  ===========
PE outline (um)          83 x 142     75 x 129.5
Setup WNS at SS (ps)     +43.0        +136.0
Hold WNS, ideal (ps)     +39.0        +39.2
Cells (no taps)          12,156       12,171
Cell area (um2)          2,081.2      2,085.1
West column use          43.0%        46.9%
=======================  ===========  ===========

The setup figure also reflects the flow SDC change that bounds ``scan_en``
into the ``tck`` and ``hclk`` flops by eight core cycles. The worst path is now
a PE token input. Every channel stays under 12 um. The top's flops are not
yet stitched into chains, and no clock tree or routing was run here.
