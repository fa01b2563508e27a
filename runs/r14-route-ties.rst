r14-route-ties: tie fanout repaired, hold margin of 10 ps on the global routes
==============================================================================

This run started from the clock tree of r13 and repeated global route,
detailed route, filler cells and the final report with two changes in
``flow/route_setup.tcl``:

* ``repair_tie_fanout`` for TIELO and TIEHI before global route, which
  replaced the tie cells by one per load (248 TIELO and 260 TIEHI);
* a hold margin of 10 ps for the repair on the global routes.

The RTL and the placed database are those of r09 and r13. The constant bit of
the lowest-fault write that fed the long tie net has since been dropped from
the RTL, and no run here has placed that RTL.

Global route again had no overflow (M2 41.38%, M3 39.60%, M4 26.01%). Hold
repair found 2,592 endpoints under the 10 ps margin and inserted 2,626
buffers, which took the step from 5 to 13 min::

    global route         slow  setup WNS     1.0 ps TNS        0.0 ps, hold WNS    18.4 ps TNS       0.0 ps
    global route         fast  setup WNS   285.1 ps TNS        0.0 ps, hold WNS     8.6 ps TNS       0.0 ps

Detailed route took 21 min 40 s and converged in seven iterations (20,177,
3,135, 2,492, 73, 1, 1 and 0 violations), with no antenna violation. The final
report and GDS took 3 min 48 s.

Results
-------

=============================  ====================  ====================
item                           r13                   r14
=============================  ====================  ====================
setup WNS, slow                +19.2 ps              +15.6 ps
hold WNS, slow                 +4.8 ps               +20.9 ps
setup WNS, fast                +298.6 ps             +298.6 ps
hold WNS, fast                 -2.4 ps (TNS -5.8)    -3.7 ps (TNS -4.0)
router violations              0                     0
pins over the Liberty slew     82 (one tie net)      0
cells, cell area               57,174, 7,590 um2     59,626, 7,765 um2
utilization                    58.6%                 59.7%
=============================  ====================  ====================

Timing is from ``final_timing.txt``, with the SPEF read for each corner.
``make check-clock-tree`` on the final database passed in both modes, with
46.1 ps of skew at the typical, 63.5 ps at the slow and 36.9 ps at the fast
corner, and a worst register clock slew of 46.0 ps at the typical corner.

Misses
------

The input-port hold misses of r13 are gone, but three macro inputs now miss
hold at the fast corner by up to 3.7 ps::

    Startpoint: alloc/stage_old_tags[58]$_DFF_P_
    Endpoint: old_tags/regfile (rising edge-triggered flip-flop clocked by core_clk)
                            182.69  182.69   clock network delay (propagated)
                             50.00  229.52   library hold time
                                     -3.70   slack (VIOLATED)

The path had at least 10 ps at global route. The macro's clock arrives at the
end of its own buffer's net, and the extracted arrival moved by more than the
margin. A margin alone chases this from run to run. Clocking the macros one
tree level earlier, from the parent of the leaf they now sit beside, would
give every macro input one buffer delay of hold (about 20 ps at the fast
corner), at the cost of the same setup on the paths into the macros. That was not tried, for lack of time.

Shift mode, timed out of the flow on the final layout with the current shift
constraints, met setup (+584.9 ps at the slow corner) and missed hold at the
fast corner on the same macro inputs (-3.7 ps). The functional SDC sourced
again on the final layout gave the same figures as the final report within
1.5 ps.

Not checked here: the sign-off run, DRC and LVS of the GDS, IR drop with the
bump sources. The filler and decap cells are placed after detailed routing,
as in the stock flow.

Note that the run was to be finished by ``make finish``, which rebuilt the
design from synthesis in this folder after detailed route, because the
functional SDC had changed meanwhile (a comment only). That rebuild was
stopped in detailed placement, and the final report and GDS were made with
``make flow-step STEP="do-finish do-gds"`` from this run's ``5_route.odb``.
The stages before the clock tree in this folder are therefore newer than its
clock tree, and a later ``make`` here will rebuild everything.
