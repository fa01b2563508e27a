r33-routed-freeze: the frozen RTL routed and signed off at 1.000 ns
===================================================================

Trials D1 and D2 of run r31 (the RTL frozen at 445d2b4, margins of 90, 25
and 25 ps at placement, tree and global route) were routed in detail side by
side at 5 threads each (``make flow-step STEP="do-5_2_route do-5_3_fillcell
do-5_route do-5_route.sdc do-finish"``, 76 minutes each). D2 uses
resistance-aware global route. The better of the two, D1, was then brought
to commit 7901c01 in its checkout, which changes no RTL or flow step before
the ECO, and given the new routed ECO of run r32 (``make eco``, 6 threads, 56
minutes), the views (``make views``), the sign-off (``signoff run
signoff/vrob.toml -j 8``) and the project's checks, from 04:16 to 05:57. It
is a trial, not a release: the sign-off compares its views and record with
release 1.1's.

Detailed route
--------------

=========================================  ====================  ====================
figure                                     D1                    D2 (resistance-aware)
=========================================  ====================  ====================
setup at SS after global-route repair      +26.0 ps              +25.5 ps
setup at SS, extracted, before the ECO     +15.6 ps              +12.0 ps
hold at SS / FF, extracted                 +13.4 / +4.6 ps       +13.9 / +2.2 ps
violations after detailed route            0                     0
wire, vias                                 370,089 um, 613,601   369,585 um, 628,096
wire on M6, M7                             26,009 um, 190 um     44,316 um, 11,565 um
=========================================  ====================  ====================

Detailed route took 10.4 ps from D1 (23 ps in r27, whose global-route repair
kept no margin), so the margins of run r31 are enough for this RTL. D2's
long nets sit on M6 and M7, but it gained 2.4% more vias and lost 13.5 ps,
so resistance-aware route stays off. Both routed without a violation.

The ECO read +15.6 ps, repaired slew (21 buffers, 41 nets rerouted) and
needed no setup or hold change, since the slack was over its 15 ps margin.
After its reroute and extraction it read +16.2 ps, and the Vt swap took
SLVT from 11.7% to 1.5% of the cells with no swap undone, ending at +16.6 ps
at SS.

Sign-off
--------

``SIGNOFF FAIL``: 24 checks pass, five fail, five have nothing to judge
(``runs/r33/signoff_summary.txt``).

=============  ====================================================================
check          result
=============  ====================================================================
routing        6,150 corner-spacing and 12 end-of-line markers on M2 to M6
drc            264 M2 and 1,376 M3 corner-to-corner spacing markers, one M2
               spacing marker, and 6 database shapes missing from the GDS
lvs            the same 6 shapes missing from the GDS
rebuilt        the committed views are release 1.1's
record         period, power, cell area, synthesized cells, timed endpoints and
               wire differ from release 1.1's record, as expected of a new grade
=============  ====================================================================

The first three have one cause, found after this run. The ECO extracted its
reroute in its own session (OpenRCX), and OpenRCX orders every net's wire
before it extracts, which drops the router's patch rectangles. The routed
database had 93,468 of them, and the ECO's database kept 5, so the corner
spacing that the patches cover broke on every layer. A test on D1's routed
database gave the same counts (93,468 before ``extract_parasitics`` and 5
after it, both written as DEF). Commit 2191f9b extracts a written copy in a
second session instead, which keeps all 93,468 in the same test.

The ECO was then run again on the same routed database in a checkout at
2191f9b (``make eco``, 6 threads, 51 minutes, 05:42 to 06:33). It made the
same changes and read the same slack (+16.2 ps after the reroute, +16.6 ps
after the Vt swap), and its DEF keeps 93,488 patch rectangles. ``signoff run
signoff/vrob.toml --only routing,drc,lvs,slack,parasitics,corners,electrical``
on that database passed all seven (``runs/r33/rerun_signoff_summary.txt``):
routing 6 of 6, DRC 3 of 3 on the sign-off's 40 windows, LVS 7 of 7, and
slack 36 of 36 with setup +16.6 ps and hold +4.6 ps. The other checks were
not run again on it, since the ECO changed no cell or net that the first
sign-off did not see.

Passed: slack in both modes at every corner, hold, clocks (port skew, clock
slew), electrical, IR, power, the bench at 1.000 ns, gatesim on the
synthesized and final netlists with the frozen bench (24 of 24), coverage,
mutants, equivalence, crossings, constraints, macros, grid and placement.

Figures against release 1.1
---------------------------

=======================================  ======================  ======================
figure                                   r33 (1.000 ns)          r24, release 1.1
=======================================  ======================  ======================
setup func SS / TT / FF                  +16.6 / +135.1 /        +21.1 / +213.2 /
                                         +186.3                  +271.1
setup shift SS / TT / FF                 +313.8 / +523.6 /       +548.8 / +722.6 /
                                         +638.4                  +808.1
hold SS / TT / FF, both modes            +13.4 / +8.3 / +4.6     +23.0 / +13.2 / +5.2
clock latency, skew at SS                276.5, 61.9 ps          289.6, 72.5 ps
port-register skew, func SS (limit 50)   26.1 ps                 38.1 ps (limit 55.6)
IR drop VDD / VSS at the virus           1.15% / 1.23%           1.08% / 1.17%
power, total / own                       28.15 / 15.27 mW        25.88 / 13.02 mW
own: clock / registers / logic           4.38 / 4.22 / 6.66 mW   3.57 / 3.43 / 6.01 mW
leakage                                  0.089 mW                0.088 mW
SLVT after the ECO                       1.5%                    1.7%
registers, synthesized cells             8,380, 52,744           8,640, 49,405
placed cells, utilization                57,326, 52.6%           54,406, 51.7%
wire                                     370,110 um              359,780 um
bench                                    8.0, 5, 1.96            8.0, 5, 1.96
=======================================  ======================  ======================

The total is the sign-off's, and the split the project's power report
(``make reports``, 28.07 mW in all). The worst setup path at SS runs from
one commit point copy to another, through the commit decision
(``runs/r33/setup_worst_path.txt``): the copy of slot 0 drives its shift
through three buffer levels (fanouts 21, 32 and 41), then fifteen logic
levels to the next value of the copies.

Project checks
--------------

The floorplan check (25 items, SLVT 1.5%), the bump check, the clock-tree
check in both modes, the timing report (8,380 of 8,380 scan flops timed in
both modes), the scan shift simulation (8 chains, 0 mismatches), the scan
capture simulation (4 patterns, 33,520 bits, 0 mismatches), the four-state
simulation (6,121 checks, no unknown output) and the reports all passed on
this database. The layout picture is ``runs/r33/vrob_routed.png``.

What was not run
----------------

The full sign-off of the ECO run again with 2191f9b was not run, only the
seven checks above, so no single sign-off run of this trial passes every
check. The views were written but not committed, since the trial is not a
release.
