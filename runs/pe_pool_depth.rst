PE pool depth
=============

``POOL_DEPTH`` is 17. The placed PE should hold about 24,000 cells, and of
the depths from 16 to 32 that we placed, 17 comes nearest (23,814 cells,
186 under). Depth 16 falls 554 cells short and 18 is 637 over. The full
pool of 32 placed 30,303 cells, 26% over.

Each depth went through the same flow from synthesis to detailed
placement on the 83 x 142 um outline that was set for depth 32, with scan
flops, 5% OCV and 40 ps of setup uncertainty at SS. The figures below come
from each run's ``place_summary.txt``. Cell area counts cells and taps, and
utilization counts cells, taps and the four SRAMs over the 11,284 um2
core. The T loop is the worst register-to-register path that starts and
ends in ``u_scheduler`` or passes through the pick (the scheduler's
``winner`` and ``group_select`` nets). We measured it with OpenSTA on each
``place.odb``, with placement parasitics and the flow's corner, derates and
uncertainty.

=========  ======  ==========  ===========  =========  ===========  ======
Depth      Cells   Cell area   Utilization  WNS (ps)   T loop (ps)  SLVT
                   (um2)
=========  ======  ==========  ===========  =========  ===========  ======
16         23,446  3,451.0     44.2%        +12.6      +291.9       19.8%
**17**     23,814  3,467.5     44.4%        +1.2       +277.2       20.6%
18         24,637  3,621.5     45.7%        +0.3       +232.3       20.9%
24         26,834  3,933.4     48.5%        -0.4       +243.6       22.8%
32         30,303  4,478.7     53.3%        -0.3       +189.7       17.7%
=========  ======  ==========  ===========  =========  ===========  ======

The T loop is not what limits the PE at any depth. Its worst path runs
from the instruction in D (``d_dequeue``) through the guard terms and the
pick into the predicate and ``d_*`` registers, and keeps at least 190 ps
even with 32 entries. The worst paths of every run are instead the input
port paths from ``in*_valid`` (750 ps of input delay) into the per-row
queue terms of the scheduler, which is why WNS changes little with depth.
The SLVT share stays under the 28% cap everywhere.

Depth 17 needs a smaller outline, since at 44.4% the old one is far below
54%. The new outline is derived in ``runs/pe_floorplan.rst`` and placed in
``runs/pe_place_5.rst``.

The T-loop figures rest on placement parasitics and an ideal clock, and
paths that reach the field SRAMs use the typical-only fakeram views, so
they are estimates. Hold and the other modes were not checked per depth.
