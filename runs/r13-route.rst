r13-route: first routed design and GDS
=======================================

This run rebuilt the clock tree with the buffered scan enable (see r12), then
ran global route, detailed route, filler cells and the final report with GDS.
Step times at 8 threads: clock tree 4 min 44 s, global route 4 min 53 s,
detailed route 21 min, filler cells 9 s, final report and GDS 3 min 49 s.

Global route had no overflow, with the platform's adjustment of 0.25 on M2 to
M7, so it was kept::

    M2              382895        158683           41.44%             0 /  0 /  0
    M3              536595        212616           39.62%             0 /  0 /  0
    M4              415496        108578           26.13%             0 /  0 /  0
    Total          2346812        535494           22.82%             0 /  0 /  0

After ORFS's repair on the global routes (309 hold buffers), setup was met by
1.0 ps at the slow corner. The closest families were the lane skid buffers
into the coalescer (``link[*].buffer/skid_count[*] -> coalesce/stage_fault_element[*]``,
12 endpoints at +1.0 ps, and 221 into ``skid_first`` at +4.6 ps), which was
judged near enough to route. Detailed route converged in eight iterations
(19,965, 3,096, 2,354, 81, 5, 4, 4 and 0 violations) with no antenna
violation.

Results
-------

Timing is with the SPEF of the final report, read for each corner. The first
column is ``final_timing.txt``, on the SDC of the global route step. The second
sources ``flow/vrob_func.sdc`` again on the final layout, as sign-off does,
which picks its own reference register for the port budgets.

===========================  ====================  ====================
item                         final report          SDC sourced again
===========================  ====================  ====================
setup WNS, slow              +19.2 ps              +19.2 ps
hold WNS, slow               +4.8 ps               +8.0 ps
setup WNS, fast              +298.6 ps             +297.1 ps
hold WNS, fast               -2.4 ps (TNS -5.8)    -0.1 ps (TNS -0.1)
router violations            0
cells, cell area             57,174, 7,590 um2
utilization                  58.6%
===========================  ====================  ====================

``make check-clock-tree`` on the final database and SPEF passed in both modes:

=======  ===================  =======  ==================  ============================
corner   insertion (ps)       skew     macros (ps)         worst slew at a sink (ps)
=======  ===================  =======  ==================  ============================
typical  177.8 to 222.9       45.1     214.2 to 222.9      41.5
slow     240.4 to 302.6       62.2     290.9 to 302.6      51.2
fast     142.0 to 178.0       36.0     170.3 to 178.0      39.0
=======  ===================  =======  ==================  ============================

The check was also run on the clock tree database with two bad inputs, and
failed on both: with ``CLOCK_SLEW_LIMIT_PS=30`` on 26 register clock pins
(``FAIL coalesce/stage_fault_entry[2]$_DFF_P_/CLK: clock slew 37.4 ps at
typical, over 30.0 ps``), and with a copy of the functional SDC that adds
``set_max_transition -clock_path 30 [all_clocks]`` on 613 clock pins. OpenSTA's
own slew report listed none of the latter, which is why the script keeps the
SDC's clock-path limits itself.

Misses
------

The worst hold paths at the fast corner start at input ports::

    Startpoint: dispatch_pc[36] (input port clocked by core_clk)
    Endpoint: alloc/stage_pc[36]$_DFF_P_
         1    8.98   25.86   15.78  174.14 v input494/Y (BUFx2_ASAP7_75t_L)
                                     -2.41   slack (VIOLATED)

They had about 5 ps more at global route, where the repair stopped at its
margin of 5 ps. The input buffer's wire to the register was estimated lower
than it was extracted.

A check of the electrical limits on the final layout found 82 pins over the
Liberty's 320 ps of slew, all on one net: ``coalesce/_9375__69``, a TIELO that
drives 128 gate inputs across ``alloc`` (a box of 50 x 33 um), at up to
677 ps. It is already in the placed database, and ``repair_design`` leaves
tie nets alone. The placed and clock tree databases had no slew violation
with placement parasitics.

Shift mode was timed on the same layout, out of the flow. Its hold was -0.1 ps
at the fast corner. Its setup failed by 2,239 ps on one path, from
``core_rst_n`` to ``core_reset_sync/first``: the shift constraints give the
reset pin an input delay of 3,000 ps and a ``set_max_delay`` of 1,111 ps. That
is a matter of the shift constraints, not of the layout, and it was not changed
here.

The next run repairs the tie fanout before global route and keeps a hold
margin of 10 ps in the repair on the global routes.

Not checked here: DRC and LVS of the GDS, the sign-off run, IR drop with the
bump sources (the final report's own analysis, with its default sources, read
2.2% on VDD at 0.63 V). The filler and decap cells are placed after detailed
routing, as in the stock flow, and their spacing to the wires was not checked
apart from the router's own count before they were placed.
