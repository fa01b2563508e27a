r27-routed-trial: trial C4 routed and signed off at 1.000 ns
============================================================

Trial C4 of run r26 (commit 2901ea6 with the placement repair margin of
90 ps that commit 258e668 made the default, and the Vt-swap guard of
1896313) met the review's rule at placement (+92.0 ps) and global route
(+0.1 ps). Its global-route database was routed in detail, finished,
repaired by the routed ECO and signed off in the trial's own checkout, which
stood at 258e668 for these steps:
``make flow-step STEP="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
do-finish"``, ``make eco`` and ``signoff run signoff/vrob.toml -j 6``, at
6 threads, from 22:10 to 01:00. It is a trial, not a release: no views were
written, and the sign-off compares its record with release 1.1's.

Flow
----

Detailed route took 63 minutes and ended with 0 violations and 363,866 um of
wire. The flow's final report on the extracted database read setup -22.9 ps
(TNS -857.1 ps) at SS and hold +6.7 / +3.9 ps at SS / FF. The routed ECO
repaired setup to 0.0 ps (its margin is 0), and its Vt swap took SLVT from
12.0% to 3.8% of the cells with the new guard, which read 0.0 ps before the
swaps and -0.3 ps after them and undid none, since no swapped cell lay on
the worst path. After the ECO's reroute the flow read -6.1 ps (TNS
-21.9 ps).

Sign-off
--------

``SIGNOFF FAIL``: 25 checks pass, four fail, five have nothing to judge
(``runs/r27/signoff_summary.txt``).

=============  ====================================================================
check          result
=============  ====================================================================
slack          setup/func/SS -6.1 ps on 9 of 17,650 endpoints (TNS -21.9 ps); the
               worst from ``commit/head_point[3]`` to ``window/row[3].loaded``,
               then the staged fault entry into ``alloc/status[27].lowest``;
               every other mode, corner and hold item passes
electrical     ``scan_in[7]`` meets its first flop with no buffer between (fixed
               for later builds by 42ed5ac)
rebuilt        no views were written in the trial
record         period, power, setup, synthesized cells and timed endpoints
               differ from release 1.1's record, as expected of a new grade
=============  ====================================================================

Release 1.1 passed the electrical item only because hold repair had put a
buffer on ``scan_in[7]``. Here the chain's first flop needed none, so the
port met logic directly. Commit 42ed5ac gives every scan input its own
buffer at stitching. CI passed on it.

Figures against release 1.1
---------------------------

=======================================  ======================  ======================
figure                                   r27 (1.000 ns)          r24, release 1.1
=======================================  ======================  ======================
setup func SS / TT / FF                  -6.1 / +114.5 / +170.4  +21.1 / +213.2 / +271.1
setup shift SS / TT / FF                 +379.6 / +561.3 /       +548.8 / +722.6 /
                                         +663.3                  +808.1
hold SS / TT / FF, both modes            +7.6 / +10.8 / +5.3     +23.0 / +13.2 / +5.2
clock latency, skew at SS                302.0, 61.9 ps          289.6, 72.5 ps
port-register skew, func SS (limit 50)   28.6 ps                 38.1 ps (limit 55.6)
IR drop VDD / VSS at the virus           1.09% / 1.21%           1.08% / 1.17%
power, total / own                       28.01 / 15.15 mW        25.88 / 13.02 mW
own: clock / registers / logic           4.29 / 4.19 / 6.66 mW   3.57 / 3.43 / 6.01 mW
leakage                                  0.104 mW                0.088 mW
SLVT after the ECO                       3.8%                    1.7%
registers, synthesized cells             8,352, 50,962           8,640, 49,405
placed cells, utilization                55,784, 52.2%           54,406, 51.7%
wire                                     363,874 um              359,780 um
DRC, LVS                                 0, clean                0, clean
bench                                    8.0, 5, 1.96            8.0, 5, 1.96
coverage, mutants                        100% / 99.6%, 93.3%     100% / 99.6%, 94%
=======================================  ======================  ======================

The block's own power rises by 16%, of which 11% is the clock rate; the rest
is mostly the lane's second row, which loads in every cycle of the virus
(review row R2), and the larger SLVT share.

ECO with a setup margin
-----------------------

A copy of this build ran the routed ECO again with its setup repair to
+15 ps. It reached +15.1 ps before the reroute and +15.4 ps after the Vt
swap, but the flow read -29.3 ps (TNS -862.7 ps) after the reroute, against
-6.1 ps with no margin. The repair's many more changes were rerouted with
longer wires, so the margin was not taken into the flow. The cause was not
analysed further.

What was not run
----------------

The views, the project's own checks after the sign-off (clock tree, timing
report, scan shift and capture simulations, four-state simulation, power and
hold-class reports) and the IR map were not run on this database.
Resistance-aware global route (run r29) was not used here.
