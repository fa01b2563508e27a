r06-place: placed timing met on the current RTL
===============================================

``make place`` rebuilt the design from synthesis, because the RTL had changed
again, in 10 min 38 s at 8 threads: synthesis about 2 min, floorplan 81 s
(57 s of it ORFS's timing repair), global placement 194 s, design and setup
repair 114 s, detailed placement 118 s. The netlist has 56,392 cells and 9,269
flops before scan (per module in ``cell_count.txt``); ``commit`` shrank from
7,356 cells in r01 to 3,700, and the commit-to-window paths of r04 are gone.

At the slow corner, with ideal clocks, scan flops, clock gates, 5% OCV and
30 ps of uncertainty, the placed design meets setup. Setup repair had nothing
to do (12 s). From ``placed_timing.txt``::

    setup WNS 17.4 ps, TNS 0.0 ps; hold WNS -15.1 ps (ideal clocks)
    cells 54630, cell area 7377 um2, macros 2060 um2, utilization 52.9%, SLVT 15.0% of cells
    14 endpoints below 50 ps of slack in 3 families
        17.4      5  slow    commit/head[*]/QN -> order/store_count[*]/D (commit > order)
        45.9      7  slow    commit/head[*]/QN -> window/row[*].point[*]/D (commit > window)
        47.2      2  slow    coalesce/stage_fault_entry[*]/QN -> alloc/status[*].lowest[*]/D (coalesce > alloc)

The closest paths still start at ``commit/head``, now into the store count of
the ordering unit. Hold is not repaired before the clock tree, so its figure is
for information.

Global placement did not converge cleanly this time::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:  399 overflow: 0.161 HPWL: 251229876

It kept a snapshot at an overflow of 0.161, against 0.100 in r04 and r05.
Detailed placement legalized it with an average move of 0.2 um, a largest of
11.1 um and 4% more wire length, and ``check_placement`` found nothing. The
cause was not looked into; it should be watched at the next runs, since a
diverged placement can cost routing.

The flow checks, the floorplan check (24 of 24 items, on both the global and
the detailed placement) and the early sign-off run (``SIGNOFF PARTIAL``, five
checks passed, 39,346 timed endpoints) passed on this run. The chains are six
of 1,312 flops and one of 1,313 on ``core_clk``, and 84 on ``ring_clk``.

=========================  ==========  =============
item                       r04         r06
=========================  ==========  =============
cells before scan (synth)  57,142      56,392
setup WNS, slow            -101.9 ps   +17.4 ps
setup TNS, slow            -162.8 ns   0
failing endpoints          2,384       0
setup repair time          692 s       12 s
utilization                50.9%       52.9%
SLVT share                 13.7%       15.0%
=========================  ==========  =============

Not run here: clock tree, routing, hold repair, IR analysis.
