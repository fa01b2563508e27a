r23-power: clock gating, the hold classes at their cause, and the trunk rule
============================================================================

Run r23 is the first full build for release 1.1, whose job is power on the
frozen outline. Its baseline is the power report of the release database
(``runs/r22/power_workload.txt``): the block's own cells draw 16.36 mW in
``+test=workload`` (clock network 4.96, registers 5.25, logic 6.15 mW), and
3,127 flops behind no clock gate draw 3.39 mW at their clock pins. r23 is a
clean clone of 4220e8e built at 6 threads with ``VROB_CLOCK_NDR=0``: ``make
place`` first, then, once the tree-step changes were committed (f2126e8),
``make finish`` from the same checkout, so synthesis and placement are those
of 4220e8e and every later stage that of f2126e8. The routed ECO ran twice
in that clone. The first ECO database missed shift hold at the fast corner by
3.5 ps (see below), so the ECO was fixed (602f9b2) and run again from the
same routed database. A third ECO, with the Vt swap, ran from the same routed
database in a clone of c20bfed (r23b, at the end). Everything below is from
the second ECO unless it says otherwise.

Changes
-------

* RTL (4220e8e): five register groups that hold their value in every cycle
  of the power virus sit behind a ``vrob_clock_gate`` with ``scan_en`` as
  test enable. The report lines behind them, from
  ``runs/r22/power_workload.txt``: ``alloc/status[*].lowest`` 1.011 mW and
  ``tag_zero_sent`` 0.142 mW (16 gates, one per eight entries),
  ``link[*].buffer/skid_first`` and ``skid_second`` 0.307 mW each (one gate
  per row and lane), ``window/refill/bank[*].flight_done`` and
  ``flight_fault`` 0.145 mW each with the rest of the read in flight (one
  gate per bank) and ``precise/scalar_*`` 0.11 mW (one gate). 35 gates in
  all, so 174 with the 139 of the release. doc/microarchitecture.rst has the
  enables.
* Tree step (f2126e8): each macro clock buffer is fed one tree level above
  the flops' leaves, and the scan chains are restitched by the fast corner's
  early clock and the derated tree below the net that two leaves share.
* Routed ECO (602f9b2): one more hold repair with ``scan_en`` freed.

The function is judged by the locked bench: the twelve runs pass, coverage
passes, and the mutation check catches 47 of 50 with the three known
survivors of doc/testbench.rst (``signoff run --only coverage,mutants`` on
4220e8e's RTL). No mutant of the new RTL survives in the default draw.

The first trial of the gating put one gate on each entry's fault and release
flags and one on the fresh flag too. On a trial tree (4 threads, not a
record run) the clock latency at the flops rose from about 289 ps to 378 ps
at SS, the macro clocks to 420 ps, setup at SS after repair fell to +8.4 ps
with a skid row's gate enable at -19 ps, and the tree step added
4,319 hold buffers against 2,810. Grouping eight entries on one gate, leaving
the fresh flag ungated and loading the second skid row on every report behind
a held one brought the latency back to about 329 ps and the worst enable to
+17.5 ps. Leaving the small gated nets out of the tree builder
(``set_skip_clock_nets``) made it worse: 416 delay buffers and 545 ps of
latency. The tree builder's ``-balance_levels`` changed nothing.

Stages
------

======================================  ==============  ==============
figure                                  r22 (release)   r23
======================================  ==============  ==============
synthesis cells (flow count)            50,895          49,413
clock gates                             139             174
clock buffers after the tree step       1,382           1,456
setup at SS after the tree step         +21.0 ps        +10.1 ps
hold buffers after the tree step        2,810           2,915
setup at SS after global route          +2.8 ps         +3.2 ps
hold buffers after global route         3,665           3,835
setup at SS after routing (6_final)     +22.1 ps        +21.1 ps
detailed route, violations at the end   0               0
======================================  ==============  ==============

The worst setup path after the tree step is the enable of
``link[4].buffer/first_gate``: ``report_take`` from the coalescer, through
three cells, to a gate that the tree clocks 126 ps earlier than the skid
count flop that starts the path. It recovers by the routed database. The
other gate enables keep at least 35 ps.

Sign-off
--------

The sign-off ran on the second ECO database, with the views written from it
first (``make views``, then copied into ``views/`` of the run's checkout), as
``signoff run signoff/vrob.toml -j 10 --record`` from 13:41 to 13:58::

    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  slack        36 of 36 items passed, 229 s
    PASS  power        4 of 4 items passed, 466 s
    PASS  ir           2 of 2 items passed, 713 s
    PASS  drc          3 of 3 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 1025 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrob: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check had nothing to compare in the run's clone, which has no
locked copy beside it. ``signoff lock`` passes in the project's own
checkout. The project's checks passed on the same database: ``make
timing-report`` (8,640 of 8,640 scan flops timed in both modes, check_setup
clean at every corner), ``make check-clock-tree`` in both modes, ``make
check-floorplan CHECK_FINAL=1``, ``make check-bumps``, ``make
scan-shift-sim`` (8 chains), ``make scan-capture-sim`` (4 patterns, 2 on each
clock, 34,560 bits, 0 mismatches) and ``make fourstate-sim`` (6,121 checks,
no unknown output).

==================================  =================  =================
figure (sign-off unless named)      r22 (release 1.0)  r23
==================================  =================  =================
power, ``+test=workload``           29.24 mW           26.18 mW
clock network                       4.96 mW            3.57 mW
registers                           5.25 mW            3.43 mW
logic                               6.16 mW            6.30 mW
block's own (the three above)       16.37 mW           13.31 mW (-18.7%)
macro estimates                     12.87 mW           12.86 mW
leakage                             0.155 mW           0.150 mW
IR drop at the power virus          1.28%              1.19%
setup func SS / TT / FF             +22.1 / +260.7 /   +21.1 / +214.9 /
                                    +309.9 ps          +271.9 ps
hold func SS / TT / FF              +11.9 / +9.5 /     +23.0 / +13.2 /
                                    +4.6 ps            +5.2 ps
setup shift SS / TT / FF            +521.9 / +693.1 /  +584.3 / +739.0 /
                                    +783.7 ps          +812.9 ps
hold shift SS / TT / FF             +7.1 / +5.2 /      +23.0 / +13.2 /
                                    +4.1 ps            +5.2 ps
synthesis cells (sign-off count)    50,887             49,405
placed cells                        55,443             54,406
cell area                           7,479 um2          7,369 um2
utilization (check-floorplan)       52.3%              51.7%
wire length                         355,021 um         359,785 um
SLVT cells (check-floorplan)        11.8%              11.3%
DRC, router violations              0, 0               0, 0
==================================  =================  =================

The timing figures are those of ``make timing-report`` (``runs/r23/timing.txt``),
which equal the sign-off's to 0.1 ps. The IR drop is VDD
1.18% at ``_388_`` and VSS 1.19% at ``_550_``, with no hot spot
(``runs/r23/ir_hotspots.txt``). The clock tree at SS inserts 251.6 to
324.1 ps, mean 289.6 ps, skew 72.5 ps, the macros at 263.7 to 285.1 ps
(``runs/r23/clock_tree.txt``).

Where the power went
--------------------

``make power-report`` on r23's database with the sign-off's activity
(``runs/r23/power.txt``, against ``runs/r22/power_workload.txt``):

=======================  ===========  ===========
flops, clock pins        r22          r23
=======================  ===========  ===========
ungated                  3,127        1,157
clock-pin power          3.387 mW     1.170 mW
gated                    5,513        7,483
clock-pin power          0.573 mW     0.864 mW
=======================  ===========  ===========

=============  ==============  ==============  =============  =============  =============
unit           ungated flops,  ungated flops,  registers,     registers,     unit total,
               r22             r23             r22 (mW)       r23 (mW)       r23 (mW)
=============  ==============  ==============  =============  =============  =============
allocator      1,341           317             2.374          1.352          1.878
coalescer      6               6               0.239          0.240          0.610
lane buffers   856             312             1.146          0.610          1.035
head window    366             60              0.828          0.660          2.332
commit         81              81              0.124          0.122          0.299
release        117             117             0.193          0.193          1.365
precise merge  101             5               0.114          0.007          0.016
ordering       9               9               0.014          0.015          0.027
ring port      248             248             0.218          0.217          0.265
core reset     2               2               0.002          0.002          0.002
=============  ==============  ==============  =============  =============  =============

The clock network fell by 1.39 mW, most of it in the leaves above the gates
(2.55 to 1.01 mW), which now drive 1,157 flops instead of 3,127. The leaves
below the gates rose from 0.52 to 0.80 mW and the 174 gates
draw 0.075 mW. Logic rose by 0.15 mW: the gate enables, and hold
buffers from 0.76 to 0.92 mW (3,853 against 3,667). The largest ungated
groups left are ``link[*].buffer/input_report`` (0.285 mW at the clock pins,
loaded in every cycle of the virus) and ``alloc/status[*].fresh``
(0.144 mW).

Hold buffers by class
---------------------

=============  =====  =====
class          r22    r23
=============  =====  =====
scan hop       973    611
scan enable    3      4
macro input    396    142
functional D   2      20
input port     1,453  2,048
other          775    893
mixed          65     135
all            3,667  3,853
=============  =====  =====

The counts are of ``make hold-classes`` on each final database
(``runs/r21/hold_classes.txt``, which r22 repeated, and
``runs/r23/hold_classes.txt``). In r23 the tree step added 2,915, global
route 920 and the ECO 18.

The macro-input class fell, as the trial on the release placement had shown,
and the scan hops fell from 973 to 611. The input-port class rose instead,
from 1,453 to 2,048, mostly on the dispatch capture registers
(``dispatch_old_tags`` 115 to 300 buffers and ``dispatch_pc`` 71 to 216 at
global route): the gated groups moved the tree, and the capture registers of
``alloc/stage_*`` now sit later against the mean arrival that the minimum
input delay of 0 counts from. Moving the port registers onto buffers one level
up (``flow/port_clock.tcl``) saved 121 buffers at the tree on the release
placement, but global route then added 413 on the input ports against 240,
and the comparison run without it was stopped, so it is off
(``VROB_PORT_CLOCK=0``).

Clock trunk rule
----------------

A trial from the release placement found why run r18's trunk rule stalled
detailed routing: ``create_ndr -spacing {*2}`` doubled every layer, the Pad
layer too, whose 4 um spacing then sized every routing worker. The dump of
the rule showed ``Pad rule spacing 4000``, the router's memory was 10.7 GB
at 20% of the first pass against 5.9 GB with Pad at its default, and a profile
put about 60% of the time in the spacing cost set-up of the workers
(``frLayer::getMinSpacingValue``, ``modMinSpacingCostViaHelper``). The rule
now names every layer (double spacing on M4 to M7 only) and checks itself.
With it, global route had no overflow, but the first pass took 4.3 h of CPU
against 1.9 h and ended with 24,881 violations against 21,837, the extra
ones on M4 and its vias:

=====================  =========  =======
violation              with rule  without
=====================  =========  =======
M4 metal spacing       1,053      165
M4 short               546        189
M4 end-of-line         848        501
V3 cut spacing         389        197
V4 cut spacing         211        26
M5 metal spacing       95         4
=====================  =========  =======

The second pass ran about four times slower than the release's, so the trial
was stopped past the flow's time budget, and no routed database with the
rule exists. Clock power and coupling with the rule were therefore not
measured. Without it, on the release database, the 557 trunk nets have
2,628 fF of which 1,455 fF (55.4%) is coupling, and the clock network draws
4.96 mW. The rule stays off. Keeping the trunk off M4, its busiest layer, was
not tried.

ECO power recovery
------------------

Swapping SLVT cells with setup to spare to their LVT twins after the route
(``flow/eco_power.tcl``, c20bfed) was measured on the release database in a
trial ECO at 4 threads: 4,970 cells swapped, SLVT from 11.8% to 2.8%, the
block's own power from 16.36 to 16.12 mW (logic internal -0.17 mW, leakage
from 0.155 to 0.096 mW), setup at SS +22.6 ps and hold unchanged at every
corner and mode, no routing violation. Downsizing 989 more cells raised power
(slower slews into the registers) and cost setup, and ``repair_timing
-recover_power`` took setup at SS to +11.4 ps, so neither is used. r23's own
ECO ran without the swap, since it was committed after r23's ECO started.

The ECO was then run once more from r23's routed database with the swap, at
6 threads in a clone of c20bfed whose ``base`` results are r23's (r23b). It
swapped 5,255 cells and undid 31 on the worst path, SLVT fell from 11.3% to
1.7%, and setup at SS stayed at +21.1 ps. ``make timing-report`` on it gives
setup func SS / TT / FF of +21.1 / +213.2 / +271.1 ps, shift +548.8 /
+722.6 / +808.1 ps, and hold of +23.0 / +13.2 / +5.2 ps in both modes. The
project's power report with r23's sign-off activity puts the block's own
power at 12.99 mW against 13.28 mW for r23 (clock 3.571, registers 3.418,
logic 6.000 mW), leakage at 0.088 mW against 0.150 mW. The views in
``views/`` were written from r23b's database, and the sign-off ran on it as
for r23 (``signoff run signoff/vrob.toml -j 10 --record``, 14:14 to 14:31):
``SIGNOFF PASS`` with 28 checks passing, rebuilt 9 of 9. Its figures are in
``runs/signoff.csv``: power 25.88 mW, the block's own 13.02 mW (clock 3.57,
registers 3.43, logic 6.01 mW), leakage 0.088 mW, IR drop 1.17%, setup at SS
+21.1 ps, hold at every corner and mode at least +5.2 ps. The scan shift,
scan capture (4 patterns, 0 mismatches), four-state, floorplan (SLVT 1.7%)
and clock-tree checks pass on it. ``make check-bumps`` could not run in its
clone, which has no ``base`` reports, and passed on r23's, whose grid is the
same. Its power report is ``runs/r23/power_r23b.txt``.

Not done
--------

* Release 1.1 is not released. ``make signoff`` and ``--release`` from a
  clean checkout of the final commit are the next step, and the release note
  and the README then take the release's figures.
* r23 was not one uninterrupted ``make signoff``: placement came from a
  checkout of 4220e8e and the tree step on from f2126e8 in the same clone,
  with equal inputs to each stage, and the ECO was run three times from the
  same routed database (without the scan enable repair, with it, and with
  the Vt swap as r23b). The clean release run will show whether it repeats.
* The input-port hold class rose to 2,048, and the port clock step that aims
  at it is off and unproven. The clock trunk rule is off.
* The IR map of the placed design (``make ir-placed``) was not run, and the
  power report under the long test (``make power-report-bench``) was not run
  on r23, since its netlist simulation takes about 40 minutes.
* The mutation check of r23's sign-off drew the same 50 mutants as the run on
  4220e8e and left the same three survivors.
