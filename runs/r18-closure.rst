r18-closure: shift timing on every flop, hold at its cause, the trunk rule
==========================================================================

Run r18 is the first full build of the flow changes that time scan shift on
every flop and cut the hold buffers at their cause. A clean clone of commit
6b84930 ran ``make signoff SIGNOFF_ARGS=--record`` at 6 threads with
``VROB_CLOCK_NDR=0`` (run B). A second clone ran the same at 8 threads with
the trunk rule on (run A). Both were stopped at 15:50 in detailed routing,
because one ``kill`` of run A's process group also reached run B. Run B was
then continued by hand from its global route (``make finish``, ``make eco``,
``make macro-libs`` at 6 threads), which gives the same databases since every
stage starts from the one before. The views were written from its ECO
database, and the sign-off and the project's checks were run on it from
commit e0c0892, whose flow inputs equal those of 6b84930 (the later commits
change the shift constraints, the counting in the tree step's report, the
views, the sign-off configuration and documents).

Changes
-------

* ``scan_en`` is a tester input in shift mode (3000 ps budget from the mean
  ``core_clk`` arrival), no longer a constant 1, which had stopped the clock
  at every clock gate in the timer and left the gated flops untimed.
* The flow checks run ``check_setup`` in shift mode too and count the scan
  flops with setup and hold at SI. On r17's placement with the old shift
  constraints this failed: 5,578 unconstrained endpoints and 2,756 of 8,640
  scan flops timed. With the new ones it passes (8,640 of 8,640), in CI too.
* The ``scan_en`` tree is built at placement (340 buffers, 8,779 loads), and
  its hold is repaired after the tree with its setup left to shift mode.
* The chains are restitched along the clock tree after it is built.
* Each macro clock pin has its own BUFx12, the two of a macro 8 um apart and
  staggered against the macro across the channel.
* A double-spacing rule on the 557 trunk nets (run A).

Shift timing
------------

The first sign-off of r18 (commit edecb66) failed shift hold at 455 endpoints,
down to -164.8 ps at SS::

    Startpoint: scan_en (input port clocked by ring_clk)
    Endpoint: window/refill/bank[0].slot[1].fault[14]$_DFF_P_
         63.1   63.1   clock network delay (propagated)
         49.6  133.3 v hold9172/Y (BUFx2_ASAP7_75t_L)
        285.1  285.1   clock network delay (propagated)
               -164.8   slack (VIOLATED)

The shift constraints gave ``scan_en`` a second budget on ``ring_clk``, whose
tree is 185 ps shorter than ``core_clk``'s, so the tester signal appeared to
arrive 185 ps early at every core flop. The budget now counts from
``core_clk`` alone, which still times the 84 ring-domain SE pins because the
clocks are related in shift mode (commit e0c0892). The same path then reads
+7.4 ps. Freeing ``scan_en`` also put the reset pins' path into their
synchronizers in shift mode (the capture path through D), which the
crossings check listed as unlisted. Both reset crossings got a shift-mode
entry (commit 5df2f16), and ``signoff run --only crossings`` then passed on
this database.

``make timing-report`` (``runs/r18/timing.txt``), each corner and mode in a
session of its own on the ECO's database and its SPEF:

=======  ======  ===========  ==========  ===========================
mode     corner  setup (ps)   hold (ps)   scan flops timed at SI
=======  ======  ===========  ==========  ===========================
func     SS      +23.0        +12.6       8,640 of 8,640
func     TT      +262.0       +9.7        8,640 of 8,640
func     FF      +309.0       +4.0        8,640 of 8,640
shift    SS      +521.7       +7.4        8,640 of 8,640
shift    TT      +692.9       +6.3        8,640 of 8,640
shift    FF      +783.5       +3.0        8,640 of 8,640
=======  ======  ===========  ==========  ===========================

``check_setup`` gave no warning in any of the six. The sign-off's own slack
check agrees to 0.1 ps (setup +22.98 ps, hold at FF +4.02 ps func and
+3.02 ps shift). The worst shift hold is ``scan_en`` to the SE pin of a late
flop, at the 5 ps repair margin less the extraction's shift.

Hold at its cause
-----------------

``make hold-classes`` follows each hold buffer to the pins that it finally
drives. The before column is the flow of commit 2d5f805 (r17), rebuilt to
global route at 4 threads in a scratch folder: its global route added 2,604
hold buffers, as r16 and r17 recorded. The tree step's own count had read
4,730 there, because it matched only names at the top level and missed the
buffers that repair names inside a unit (``alloc/hold6366``); the count now
takes the leaf name.

====================  ===============  ==============
class                 r17 flow, GRT    r18, final
====================  ===============  ==============
scan hop              5,623            973
input port            1,435            1,453
other (before gates)  729              775
macro input           424              396
mixed                 207              65
scan enable           0                3
functional D          2                2
all                   8,420            3,667
at the tree           5,816            2,810
at global route       2,604            855
in the ECO            9 (r17 record)   2
====================  ===============  ==============

Scan hops on one leaf buffer rose from 2,326 to 7,256 of the 8,632 hops, and
every hold-repaired hop still crosses leaves (867 hops, 973 buffers). The
largest class is now the input ports: 1,453 buffers, 1,391 of them in front of
functional D pins, with the same count before and after. The port budgets
have a minimum input delay of 0 from the mean clock arrival, so an input
register clocked later than the mean needs the difference as path delay.
That is the specification's budget and was not changed; a minimum input delay
agreed with the integration (the driving register's clock-to-output at FF)
would remove most of them. The macro inputs and the gates in front of them
(about 1,100 buffers) are the next class. Clocking each macro one tree level
earlier was not tried in this run.

=========================  =====================  ======================
figure                     r17                    r18
=========================  =====================  ======================
placed cells               60,208                 55,443
cell area                  7,823 um2              7,479 um2
utilization (floorplan)    54.2%                  52.3%
wire                       339,217 um             355,060 um
power, workload            29.15 mW               29.24 mW
IR drop VDD, VSS           1.71%, 1.89%           1.59%, 1.71%
setup, func, SS            +13.8 ps               +23.0 ps
hold, func, SS, TT, FF     +13.6, +10.1, +4.3 ps  +12.6, +9.7, +4.0 ps
hold, shift, FF            2,756 flops timed      +3.0 ps, all timed
=========================  =====================  ======================

The restitched chains are longer (3.3 to 6.0 mm of stitching a core chain,
against about 1.8 to 2.0 mm), which is where the wire went.

The worst paths
---------------

``runs/r18/worst_paths.txt`` has the five worst functional setup paths at SS
and hold paths at FF. All five setup paths (+23.0 to +24.8 ps) start at
``link[0].buffer/skid_count[1]`` and end at the skid registers of lanes 3 and
5. They run 21 stages: the skid count (fanout 30 behind a BUFx3) into the
coalescer's group merge, and back into the other lanes' skid load enables
(fanout 35 and 20). The launch clock arrives at 271.9 ps and the capture at
229.7 ps, so 42 ps of skew is lost. Next to try is useful skew on the two
lane-buffer leaves, or an earlier leaf for the skid count.

The five hold paths (+4.0 to +4.6 ps) are an input port (``dispatch_vl[9]``
with one hold buffer) and four paths inside the allocator's status array (two
through SI). Each has a capture clock 20 to 29 ps later than its launch and
was repaired to the 5 ps margin. Balancing the allocator's leaves would let
the margin stand without the buffers.

The trunk rule
--------------

With double spacing on all trunk nets (run A) global routing passed without
overflow (demand 633,492 against 603,935 without), and the tree step gave no
ODB-0445. Detailed routing crawled::

    Completing 30% with 6217 violations.
    elapsed time = 00:06:09, memory = 13480.77 (MB).
    Completing 40% with 6217 violations.
    elapsed time = 00:16:33, memory = 13703.88 (MB).

Run B without the rule reached 40% at 5:58 and finished the first pass at
17:38 with 8.5 GB. The rule doubled the spacing on M2 and M3 as well, where the
trunk nets reach their buffers' pins. A trial with the rule on M4 to M7 only,
from run A's tree, reached 30% at 13:35 (4 threads, 12.8 GB) and was stopped
to free the cores. The rule is therefore off by default
(``VROB_CLOCK_NDR ?= 0``), and the trunk routes at default spacing, which the
README lists as a weakness.

Release sign-off
----------------

With the shift constraints, the crossing entries and the views committed, and
``runs/signoff.csv`` renewed from the run above, a clone of commit 541792d
with its ``build`` linked to this run's build ran
``signoff run signoff/vrob.toml --release -j 6`` on the same database::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  crossings    11 of 11 items passed, 313 s
    PASS  slack        36 of 36 items passed, 391 s
    PASS  ir           2 of 2 items passed, 1437 s
    PASS  drc          3 of 3 items passed, 1525 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vrob: 30 passed; not applicable: frozen, antenna, levels, faults

Run r19 repeated the build from a clean clone of commit e0c0892 at 6 threads
(its checkout was moved on to 5df2f16 during placement, which changes only the
crossing entries of the sign-off configuration). Its placement, global-route
and scan-chain reports and its first three detailed-routing passes (21,768,
3,721 and 3,235 violations) equalled this run's. It was stopped in detailed
routing at 19:27, so it has no sign-off of its own. The tree step's report of
r19 read 383 clock buffers, because the count then matched the last part of
the name; it matches the whole name since commit aa0dc1d.

Sign-off and project checks
---------------------------

The sign-off of commit e0c0892 on this database passed 28 checks and failed
only ``crossings`` (the two reset entries above), with the figures below.
``rebuilt`` passed with the committed views.

=============================  ======================================
figure                         value
=============================  ======================================
clock latency, skew            253.9 ps mean, 48.9 ps (registers, SS)
port skew                      21.9 ps (at most 55.6)
clock slew                     41.1 ps at TT (at most 60)
power                          29.24 mW (macros 12.8 mW estimated)
static IR drop                 VDD 1.587% at ``_535_``, VSS 1.708% at
                               ``clkbuf_leaf_1_core_clk_regs``
DRC, LVS                       0 markers beyond stock rules, LVS clean
timed endpoints                45,601 (36,822 in r17)
=============================  ======================================

* ``check-floorplan``: 25 items pass, SLVT 11.8% (6,531 of 55,443).
* ``check-bumps``: 80 points a rail match.
* ``check-clock-tree``: passes in both modes, every scan flop timed.
* ``scan-shift-sim``: all 8 chains shift (95 s).
* ``scan-capture-sim``: 4 patterns, 34,560 bits, 0 mismatches (442 s).
  ``SCAN_FAULT=chain`` and ``SCAN_FAULT=capture`` each made it fail, on the
  global-route database of run A (same chains).
* ``fourstate-sim``: passes.
* ``make reports``: ``runs/r18/hold_classes.txt``, ``power.txt``,
  ``north_band.txt``, ``ir_hotspots.txt``.

IR hot spots
------------

Splitting the macro clock buffers took the worst nodes from 1.71% and 1.89%
to 1.59% and 1.71% (``runs/r18/vrob_ir.png``). VDD meets the aim of 1.6%; VSS
misses it by 0.11 points. By the specification's rule the map has 9 hot spots
on VDD and 13 on VSS (``runs/r18/ir_hotspots.txt``), all in the macro row
between y = 10 and 40 um. The worst VSS window (10 to 20 um, 10 to 20 um) lies
at the south-west corner beside ``payload_low``, 49 um from the nearest VSS
feed point, with two leaf clock buffers. The worst VDD window lies beside
``bank[0].done_bank``. No strap or via was added in this run, so only one of
the three attempts that the aim allows was made. The script's first-order
ranking puts an M8 and M9 path toward the nearest VSS bump for the
south-west corner, and more vias in the channels, first.

Not run or not done
-------------------

* The placed-design IR map: ``signoff run --only ir`` on ``3_place.odb``
  stops with "extraction found no routed net", since its power needs routed
  parasitics. No map of the placed design exists.
* No uninterrupted ``make signoff`` of the final commit ran to the end (r19
  was stopped), so the database was built in a run that was continued by hand
  from its global route.
* Macro clocking one level earlier, useful skew and new straps were not
  tried.
