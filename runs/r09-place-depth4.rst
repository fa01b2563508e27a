r09: placement at window depth 4
================================

``make -f mk/flow.mk synth floorplan place NUM_CORES=8`` rebuilt the design
from an empty ``build/flow`` on commit 41d622f, the first with
``WINDOW_DEPTH`` 4 and the outline derived from it (181.548 x 90.72 um core).
The whole run took 8 min 50 s: synthesis 11 s after canonicalization, floorplan
51 s, global placement 193 s, repair 94 s and detailed placement 82 s.

At the slow corner, with ideal clocks, scan flops, clock gates, 5% OCV and
30 ps of uncertainty, from ``placed_timing.txt``::

    setup WNS 76.8 ps, TNS 0.0 ps; hold WNS -14.4 ps (ideal clocks)
    cells 49564, cell area 6719 um2, macros 2060 um2, utilization 53.3%, SLVT 12.5% of cells
    0 endpoints below 50 ps of slack in 0 families

The worst path now runs inside one lane buffer, from its skid count to a skid
load enable (+76.8 ps). The commit decision, the store count and the
lowest-fault update, which were the closest families of r06, are all above
50 ps, because the RTL moved the window reload and the store-count increment
off the commit decision and the window is half as deep.

Global placement ended at an overflow of 0.0986 after routability mode
reverted to its least congested iteration (``GPL-0089``), which is within the
target of 0.1. Hold is not repaired before the clock tree, so its figure is
for information only.

The chains are seven of 1,222 or 1,223 flops on ``core_clk`` and 84 on
``ring_clk`` (``scan_chains.txt``). The picture ``vrob_placed.png`` is this
run.

=====================  ==========  ==========
item                   r06         r09
=====================  ==========  ==========
window depth           8           4
cells placed           54,630      49,564
setup WNS, slow        +17.4 ps    +76.8 ps
setup TNS, slow        0           0
utilization            52.9%       53.3%
SLVT share of cells    15.0%       12.5%
=====================  ==========  ==========

Not run: clock tree, hold repair, routing, the IR map.
