r04-place: first placed design, and the core resized
====================================================

The RTL of this run synthesized to 57,142 cells with 9,215 flops (6,894 um2 of
cells). It went through the whole flow to detailed placement on the first core
(194.4 x 97.2 um) in 25 min 30 s. Global placement took 180 s and setup repair
after placement 692 s; ORFS's floorplan repair took 179 s.

Timing
------

At the slow corner, with ideal clocks, 30 ps of uncertainty and 5% OCV, setup
repair took the worst slack from -197 ps to -102 ps, and then circled near
-117 ps for over 1,000 iterations before its last pass::

    final |  0 | 602 | 7 | 9 | 23 | +0.1% | -101.808 | -2118.1 | -157973.3 | 2346 | window/row\[7\].fault\[15\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

``placed_timing.txt`` sorts the failing endpoints into families:

=======  =====  ==================================================================
slack    ends   start -> end (units)
=======  =====  ==================================================================
-101.9   512    commit/head[*] -> window/row[*].fault[*] (commit, window)
-100.0   512    commit/head[*] -> window/row[*].done[*] (commit, window)
-88.8    56     commit/head[*] -> window/row[*].point[*]
-84.0    6      commit/head[*] -> window/refill/bank[*].slot[*].row_gate ENA
-82.8    384    commit/head[*] -> window/refill/bank[*].slot[*].fault[*]
-81.5    384    commit/head[*] -> window/refill/bank[*].slot[*].done[*]
-13.5    62     precise/flush -> link[*].buffer/skid_second[*] (precise, lanes)
=======  =====  ==================================================================

Every failing endpoint but 204 starts at ``commit/head``. After global
placement the worst path had 22 cells in ``vrob_commit`` (690 ps from the
clock) and 15 in ``vrob_refill`` (475 ps): the window rows and the refill slots
are rewritten in the same cycle from this cycle's commit decision. The repair
can't close 100 ps on a path of 37 cells, so the cause lies in the RTL: the
rows and slots must not wait for the decision, for example by registering the
decision's effect or shifting by a pointer that is known at the clock edge.

Floorplan
---------

The floorplan check failed on three items, one in the design and two in the
check itself::

    FAIL  utilization: 50.9% (cells 7557 um2, macros 2060 um2, core 18896 um2), target 54% within 3 points
    FAIL  macro order: west to east: fakeregfile_128x64 ... fakeregfile_64x64
    FAIL  pin channels: 17.01, 31.18, 31.18, 31.18, 16.98 um; rows beside them at least 14 um

The RTL had shrunk since r01, so the core was derived again from this
synthesis: 6,894 um2, 7,566 um2 after the scan swap, plus 2,060 um2 of macros,
gives 17,825 um2 and 3493 sites by 350 rows (188.622 x 94.5 um). The macro
order compared a list written over two lines as a string, and the channel rule
took off a halo on the core side of the two end channels, where there is none;
both were mended in the check.

The flow check also found 34 supply pins off the grid on the placed database:
the buffers and clones that setup repair added after ORFS's last
``global_connect``. The repair hook now ends with ``global_connect``.

======================  ==================  ===================
item                    r04                 next core (r05)
======================  ==================  ===================
core                    194.4 x 97.2 um     188.622 x 94.5 um
utilization             50.9%               54.0%
channels between pairs  31.18 um            29.23 um
WNS, TNS (slow)         -101.9 ps, -163 ns  (r06)
======================  ==================  ===================

Not checked in this run: signoff's early run, and the layout picture.
