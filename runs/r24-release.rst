r24-release: the clean sign-off of release 1.1
==============================================

Run r24 builds release 1.1 end to end: ``make signoff SIGNOFF_ARGS=--record``
from a clean clone of d8d6cfd, at 6 threads with ``VROB_CLOCK_NDR=0``, from
15:06 to 18:27, uninterrupted, followed by ``signoff run signoff/vrob.toml
--release -j 6`` in the same checkout with its own output folder, from 18:32
to 18:54. Nothing in the checkout was changed between the two, and ``git
status`` was clean after both.

Verdicts
--------

``make signoff`` ended with ``SIGNOFF PASS`` and exit 0, so every project
check after the sign-off passed too::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  slack        36 of 36 items passed, 293 s
    PASS  power        4 of 4 items passed, 889 s
    PASS  ir           2 of 2 items passed, 1165 s
    PASS  drc          3 of 3 items passed, 1372 s
    PASS  mutants      2 of 2 items passed, 1520 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrob: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run on the same database::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  slack        36 of 36 items passed, 358 s
    PASS  power        4 of 4 items passed, 712 s
    PASS  ir           2 of 2 items passed, 912 s
    PASS  drc          3 of 3 items passed, 1206 s
    PASS  mutants      2 of 2 items passed, 1338 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vrob: 30 passed; not applicable: frozen, antenna, levels, faults

Its record check passed 19 of 19 items against the committed
``runs/signoff.csv``.

The DRC deck ran on 40 of the die's 200 windows, as the sign-off samples
them.

Repeat of r23 and r23b
----------------------

Run r23 was built in stages in one clone, and its ECO ran three times from
one routed database (``runs/r23-power.rst``). r24 shows that the committed
flow gives the same result in one piece. The flow's logs of the tree step and
global route equal r23's apart from their paths, and the routed netlist and
DEF ahead of the ECO equal r23's byte for byte, with a SPEF that differs only
in its date line. The ECO swapped the same cells as r23b's and undid the same
31. Its final netlist and DEF equal r23b's, the nine views that ``make views``
wrote equal the committed ones (written from r23b's database) byte for byte,
and the record that r24 wrote left ``runs/signoff.csv`` unchanged. The
project's reports equal r23b's: power (``runs/r24/power.txt`` equals
``runs/r23/power_r23b.txt`` after its title line), hold classes, clock tree,
the timing summary and the floorplan check.

Figures
-------

=================================  ===================================
figure (r24)                       value
=================================  ===================================
power, ``+test=workload``          25.88 mW, the block's own 13.02 mW
                                   (clock 3.57, registers 3.43,
                                   logic 6.01), leakage 0.088 mW
setup func SS / TT / FF            +21.1 / +213.2 / +271.1 ps
hold func SS / TT / FF             +23.0 / +13.2 / +5.2 ps
setup shift SS / TT / FF           +548.8 / +722.6 / +808.1 ps
hold shift SS / TT / FF            +23.0 / +13.2 / +5.2 ps
IR drop at the power virus         VDD 1.08%, VSS 1.17%, no hot spot
clock insertion at SS              251.6 to 324.1 ps, mean 289.6 ps,
                                   skew 72.5 ps; port skew 38.1 ps
placed cells, cell area, wire      54,406, 7,369 um2, 359,785 um
utilization, SLVT                  51.7%, 1.7% (918 cells)
hold buffers                       3,853
detailed route violations, DRC     0, pass
scan shift, scan capture           8 chains pass; 4 patterns (2 on
                                   each clock), 34,560 bits,
                                   0 mismatches
four-state simulation              6,121 checks, no unknown output
=================================  ===================================

The timing figures are those of ``make timing-report``
(``runs/r24/timing.txt``). The reports of r24's database are in ``runs/r24/``:
power by group, unit, register group, tree level and buffer class
(``power.txt``), hold buffers by class, the clock tree, the north band and the
IR hot spots. ``power_long.txt`` is the same power report under the project's
own ``+test=long`` activity (``make power-report-bench``). It was run on
r23b's final database, whose netlist, DEF and SPEF equal r24's (the SPEF
apart from its date line), and not again on r24's: the block's own power is 7.58 mW there (clock 3.00,
registers 2.35, logic 2.23), against 11.42 mW on release 1.0's database
(``runs/r22/power_long.txt``). The layout picture ``runs/vrob_routed.png`` and
the IR map ``runs/vrob_ir.png`` are r24's.

The Vt swap's guard
-------------------

The ECO's log reads, as r23b's did::

    Power recovery: 5342 candidates with at least 60 ps of setup slack
    Power recovery: setup WNS -439.2 ps under 21.1 ps, 31 swaps undone on the worst path
    Power recovery: setup WNS -439.2 ps under 21.1 ps, 0 swaps undone on the worst path
    power recovered      slow  setup WNS    21.1 ps TNS        0.0 ps, hold WNS    23.1 ps TNS       0.0 ps

The guard in ``flow/eco_power.tcl`` reads ``sta::worst_slack_cmd max`` over
both loaded corners, while the report line below it reads each corner's
worst slack. A fresh OpenROAD session on r23b's final database, loaded as the
ECO loads it, reads +21.1 ps with both calls. So the -439.2 ps exists only
inside the ECO's session after the swaps, the 31 swaps were undone on that
reading, and its cause was not found. The sign-off's slack check, which times
the final database on its own, passed at every corner.

Trunk rule on M5 to M7
----------------------

Beside r24, a trial put the trunk rule on M5 to M7 only (``-spacing {M1:M4
*1 M5:M7 *2 M8:Pad *1}``, the same 557 trunk nets), keeping M4, the busiest
layer, at its default. It ran the tree step, global route and detailed route
from release 1.0's placement at 4 threads, with the tree-step scripts of
d8d6cfd, so it is not an exact comparison with r22. Global route had no
overflow, but moved most of the trunk's guides from M6 down to M4, where the
rule does not reach (M4 13,239 um, M5 4,159 um, M6 535 um, against 9,346,
4,046 and 4,487 um in r22). Keeping the clock nets on M5 to M7 with
``MIN_CLK_ROUTING_LAYER = M5`` and the rule made global route overflow around
the allocator's gated trunk nets, and it dropped the rule from them one by one
(GRT-0273), so that attempt was stopped after 28 minutes.

=======================  =============  ==============  ==============
first routing pass       no rule (r22)  M4 to M7 rule   M5 to M7 rule
=======================  =============  ==============  ==============
CPU                      1:53 h         4:17 h          3:10 h
violations               21,837         24,881          21,966
M4 spacing / short       165 / 189      1,053 / 546     166 / 206
V3 / V4 cut spacing      197 / 26       389 / 211       170 / 49
M5 spacing / short       4 / 17         95 / 47         56 / 39
=======================  =============  ==============  ==============

The second pass reached 60% with 12,917 violations after 35 minutes, where
r22 had 12,569 after 11. The route step had then taken 24,113 s of CPU, more
than r22's whole route step (22,472 s), so it was stopped at the flow's time
budget. No routed database with the rule exists, so its clock power and
coupling were not measured. The rule stays off as committed (M4 to M7), and
the trial's M5 to M7 variant was not committed. Keeping the trunk on M5 to M7
without a spacing rule was clean at global route in a probe (M4 guides
2,992 um) but was not routed.

Not done
--------

* ``make power-report-bench`` was not run on r24's database (see above), and
  ``make ir-placed`` was not run on r24.
* The input-port hold class (2,048) is still open, and the port-clock step
  stays off.
