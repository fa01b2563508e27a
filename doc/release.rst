VROB release notes
==================

The VROB is the element-group reorder and commit unit of one vector core: one
flat ASAP7 block of 195.102 x 99.9 um at 1.0 GHz (1.000 ns) from release 2.0
and at 0.9 GHz (1.111 ns) in releases 1.0 and 1.1, with eight register-file
macros, full scan and a ring control port on its own clock.
*VROB integration* tells you how to place, clock, reset, test and supply it.
Each release is a commit with a clean run of ``make signoff`` and of the
sign-off's release bars behind it.

=======  ===========  =====  ================================================
release  commit       run    change
=======  ===========  =====  ================================================
2.0      9f5d881      r34    1.0 GHz grade for the same outline, pins and
                             budgets; the allocator fault of 1.0 and 1.1
                             mended
1.1      d8d6cfd      r24    power: clock gates, macro clocks one level early,
                             Vt swap in the routed ECO
1.0      94a77e3      r22    first hand-off
=======  ===========  =====  ================================================

Known fault in releases 1.0 and 1.1
-----------------------------------

Both releases can give out an entry whose old tags are still being returned.
It happens when the unit is full through the release pointer (the tail waits
on the entry that the release pointer serves) and every instruction in
flight retires while that entry still owes old tags, so that the head stands
exactly 128 entries ahead of the release pointer. The allocator then counts 0
entries in use: ``STATUS[7:0]`` reads 0, ``dispatch_ready`` rises within a
cycle, and the next dispatch takes that entry. Its remaining old tags are
never returned, and the new instruction's tags are returned in their place
and again when the release pointer comes round. Rename then frees some
physical registers twice and never gets others back. The bench's lap phase
shows it with full-rate dispatch of one-group instructions with eight old
tags, a few of whose lane reports are held back and then delivered together.
By the same count it can follow a flush while the unit is full through the
release pointer, which the bench does not drive. Release 2.0 carries the mend
(commit 7e0a05e, *VROB design review*, Found after release 1.1, A1), and it
serves the 0.9 GHz part too; no 1.x release carries it.

Release 2.0
-----------

Release 2.0 is a 1.0 GHz grade (``core_clk`` at 1.000 ns at SS) that drops in
for release 1.1: the die, the macros and their row, the pins and their order,
the port budgets in ps, both modes and every behaviour of *VROB interface* are
kept, apart from the allocator fault above, which it mends. Run r34 built it at
8 threads (``runs/r34-release.rst``): the flow from a clean clone of 7e0a05e,
the routed ECO of 1dcc050 on that routed database, ``signoff run
signoff/vrob.toml --record`` on 9d52a71 with ``SIGNOFF PASS`` and every project
check of ``make signoff`` passing, and ``signoff run signoff/vrob.toml
--release`` on 9f5d881 with ``SIGNOFF PASS`` (31 checks pass, three have
nothing to judge). No RTL, constraint or flow step before the ECO changed
between 7e0a05e and 9f5d881. A repeat of ``make signoff`` in one piece from a
clean clone of 9f5d881 built the same routed and final netlist and DEF byte for
byte and the same views, and its sign-off ended with ``SIGNOFF PASS`` (record 19 of 19), with every project
check passing.

Changes
~~~~~~~

==========================================  ===============================================
change                                      commit
==========================================  ===============================================
lane buffer with an offer register, shift   2901ea6
ahead of the head select
compare of the lowest faulting group in     ae46d24
every entry, commit point copy per slot
the allocator orders the head and the       7e0a05e
release pointer over their whole range
bench additions for the grade, and the      89dba43, 445d2b4, 9363265
lap phase of ``+test=window``
equivalence proofs (``make prove-*``)       ae46d24
repair margins after the tree and on the    3af1307
global routes
routed ECO that repairs by sizing, times    7901c01, 2191f9b, 1dcc050
its extracted reroute, and splits a net
over its slew limit
flow at 8 threads (``NUM_CORES``)           9bc97bb
==========================================  ===============================================

Before and after
~~~~~~~~~~~~~~~~

Release 1.1 is run r24 at 1.111 ns, release 2.0 run r34 at 1.000 ns. The
figures are the sign-off's unless the row names a project report.

===========================================  ==================  ==================
figure                                       1.1 (r24)           2.0 (r34)
===========================================  ==================  ==================
period of ``core_clk``                       1.111 ns            1.000 ns
setup at SS, func / shift                    +21.1 / +548.8 ps   +16.5 / +334.2 ps
hold at SS / TT / FF, both modes             +23.0 / +13.2 /     +8.3 / +6.5 /
                                             +5.2 ps             +4.9 ps
port skew at SS, ``core_clk``                38.1 ps             27.7 ps
power in ``+test=workload``                  25.88 mW            28.09 mW
the block's own (power report)               13.02 mW            15.19 mW     
IR drop, VDD / VSS                           1.08% / 1.17%       1.07% / 1.20%
synthesized cells, flops                     49,405, 8,640       52,760, 8,380
cells, SLVT, utilization                     54,406, 1.7%,       57,371, 1.5%,
                                             51.7%               52.6%
cell area                                    7,368.6 um2         7,538.9 um2
mutants, all / control                       29 of 30 / 18 of    29 of 30 / 18 of
                                             20                  20
===========================================  ==================  ==================

At 1.111 ns, for the 0.9 GHz part, the release's database has +127.5 ps of
setup at SS on ``core_clk`` paths and +40.8 ps on the paths bound by
``set_max_delay``, which keep their 1000 ps, with no failing endpoint (``make
timing-families FAMILY_PERIOD_PS=1111`` on r34's sign-off database). Hold does
not depend on the period.

Open
~~~~

- The block's own power is above release 1.1's, of which 11% is the clock
  rate (review row R2 gives the rest).
- The release's own runs were not one ``make signoff``; the repeat in one
  piece ran after the release.
- The lock holds no bench, so the bench of release 2.0 is the committed one.

Release 1.1
-----------

Release 1.1 lowers the block's power on the outline of release 1.0. The die,
the macros and their row, the pins and their order, the port budgets and both
modes are unchanged, and the function is that of release 1.0, judged by the
same locked testbench. Run r24 built it from a clean clone of d8d6cfd with
``make signoff SIGNOFF_ARGS=--record`` and signed it off with ``signoff run
signoff/vrob.toml --release`` in the same checkout (``runs/r24-release.rst``).
Both ended with ``SIGNOFF PASS``, and every project check passed.

Changes
~~~~~~~

- Clock gates on the register groups that hold their value in every cycle of
  the power virus: the fault and release flags (one gate per eight entries),
  each lane's two skid rows, each refill read in flight and the precise
  report fields. That is 35 more gates, 174 in all, each with ``scan_en`` as
  test enable (*VROB microarchitecture*, Clock gating).
- The macro clock buffers are fed one tree level above the flops' leaves, and
  the scan chains are restitched by the fast corner's early arrival and the
  derated tree, which cuts the hold buffers on macro inputs and scan hops.
- The routed ECO repairs the scan enable's hold and swaps SLVT cells with
  30 ps of setup to spare to their LVT twins, in place, after the route.
- The power report gives the clock-pin power of ungated flops by unit and
  group, the clock tree by level and the inserted buffers' share
  (``make power-report``), also under a bench activity
  (``make power-report-bench``).
- The clock trunk rule names every layer, after the cause of its slow
  routing was found, and stays off.

Before and after
~~~~~~~~~~~~~~~~

Release 1.0 is run r22, release 1.1 run r24. The figures are the sign-off's
unless the row names a project report.

===========================================  ==================  ==================
figure                                       1.0 (r22)           1.1 (r24)
===========================================  ==================  ==================
power in ``+test=workload``                  29.24 mW            25.88 mW
clock network                                4.96 mW             3.57 mW
registers                                    5.25 mW             3.43 mW
logic                                        6.16 mW             6.01 mW
block's own (the three above)                16.37 mW            13.02 mW (-20.5%)
macro estimates                              12.87 mW            12.86 mW
leakage                                      0.155 mW            0.088 mW
own power, ``+test=long`` (project's)        11.42 mW            7.58 mW
static IR drop at the virus, VDD and VSS     1.28%, 1.22%        1.08%, 1.17%
setup func SS / TT / FF (ps)                 +22.1 / +260.7 /    +21.1 / +213.2 /
                                             +309.9              +271.1
hold func SS / TT / FF (ps)                  +11.9 / +9.5 /      +23.0 / +13.2 /
                                             +4.6                +5.2
setup shift SS / TT / FF (ps)                +521.9 / +693.1 /   +548.8 / +722.6 /
                                             +783.7              +808.1
hold shift SS / TT / FF (ps)                 +7.1 / +5.2 /       +23.0 / +13.2 /
                                             +4.1                +5.2
clock insertion at SS, mean and skew         254.0 ps, 48.2 ps   289.6 ps, 72.5 ps
port skew at SS (limit 55.6 ps)              24.6 ps             38.1 ps
synthesis cells                              50,887              49,405
placed cells                                 55,443              54,406
cell area                                    7,479 um2           7,369 um2
utilization (check-floorplan)                52.3%               51.7%
SLVT cells (check-floorplan)                 11.8%               1.7%
wire length                                  355,021 um          359,785 um
scan chains                                  8 shift, 4          8 shift, 4
                                             patterns capture    patterns capture
===========================================  ==================  ==================

Power by unit, in mW, from ``make power-report`` with the sign-off's
activity (``runs/r22/power_workload.txt``, ``runs/r24/power.txt``). Clock
buffers, hold buffers and repair buffers have rows of their own:

=======================  =========  =========  ==========  ==========
unit                     registers  registers  unit total  unit total
                         1.0        1.1        1.0         1.1
=======================  =========  =========  ==========  ==========
allocator                2.374      1.352      2.901       1.867
coalescer                0.239      0.240      0.612       0.588
lane buffers             1.146      0.610      1.330       1.006
head window              0.828      0.660      2.654       2.284
commit                   0.124      0.122      0.303       0.286
release                  0.193      0.193      1.336       1.347
precise merge            0.114      0.007      0.117       0.016
ordering                 0.014      0.014      0.024       0.026
ring port                0.218      0.217      0.266       0.261
core reset               0.002      0.002      0.002       0.002
memories                                       12.991      12.884
top-level logic                                0.643       0.523
clock tree                                     4.786       3.331
hold buffers                                   0.411       0.652
repair and port buffers                        0.783       0.717
total                    5.254      3.418      29.159      25.790
=======================  =========  =========  ==========  ==========

Flops behind no clock gate, by unit, with their clock-pin power in mW (the
same reports). 5,513 of the 8,640 flops were behind a gate in release 1.0,
and 7,483 are in release 1.1:

=============  ===========  ===========  =============  =============
unit           ungated 1.0  ungated 1.1  clock pins     clock pins
                                         1.0            1.1
=============  ===========  ===========  =============  =============
allocator      1,341        317          1.494          0.341
coalescer      6            6            0.007          0.007
lane buffers   856          312          0.944          0.330
head window    366          60           0.406          0.064
commit         81           81           0.087          0.087
release        117          117          0.124          0.124
precise merge  101          5            0.114          0.006
ordering       9            9            0.010          0.010
ring port      248          248          0.200          0.200
core reset     2            2            0.002          0.002
all            3,127        1,157        3.387          1.170
=============  ===========  ===========  =============  =============

Hold buffers by class, from ``make hold-classes`` (``runs/r21/hold_classes.txt``,
which r22 repeated, and ``runs/r24/hold_classes.txt``):

=============  =====  =====
class          1.0    1.1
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

The block's own power fell by 20.5%, against the aim of 10%. Most of the gain
is in the clock pins of the flops that the new gates stop (3.39 to 1.17 mW)
and in the tree's leaves above the gates. The Vt swap took leakage from 0.150
to 0.088 mW and some internal power. The input-port hold class rose, because
the gated groups moved the tree and the dispatch capture registers now sit
later against the mean arrival that the minimum input delay of 0 counts
from.

Rebuilding
~~~~~~~~~~

Run these from the root of a clean checkout of the release commit:

.. code-block:: sh

   make signoff SIGNOFF_ARGS=--record           # flow to GDS, ECO, views, sign-off, own checks
   signoff run signoff/vrob.toml --release      # the release bars, nothing may be open

``make signoff`` runs at 6 threads, the count at which the committed views
were built, and takes about 3.5 hours. It writes the views, and it fails when
the sign-off fails or a project check fails. Only ``SIGNOFF PASS`` is
sign-off, and the release run admits no open item.

Closed and open
~~~~~~~~~~~~~~~

Closed: the power aim (the block's own power at least 10% below release
1.0's), with setup at SS above +20 ps, hold at every corner in both modes,
IR drop within 1.6% per rail, SLVT at most 32%, the die and eight chains that
shift and capture. The macro-input and scan-hop hold classes fell.

Open: ``signoff/pending`` holds no row. The input-port hold class is larger
than in release 1.0, and the port-clock step aimed at it is off
(``VROB_PORT_CLOCK=0``). The clock trunk has no non-default rule: with
double spacing on M4 to M7, the first routing pass took 2.3 times the CPU
with more violations on M4, and the trial was stopped (``runs/r23-power.rst``).
With it on M5 to M7 only, the first pass took 1.7 times the CPU with about
as many violations as without a rule, the second pass ran about three times
slower and was stopped, and global route moved most of the trunk from M6 down
to M4 (``runs/r24-release.rst``). Clock power and coupling with a rule were
not measured.

Known weaknesses
~~~~~~~~~~~~~~~~

Those of release 1.0 below still hold, except that the worst drop has moved:
the worst nodes are now ``_388_`` at (156.98, 17.55) um on ``VDD`` (1.08%) and
the ``rclk`` buffer of ``payload_high`` at (38.45, 19.98) um on ``VSS``
(1.17%), with no hot spot (``runs/r24/ir_hotspots.txt``). In addition:

- Three mutants survive on the gated RTL, against two in release 1.0
  (*VROB testbench*).
- The mean clock insertion at SS is 35.6 ps later than in release 1.0,
  and the port skew is 38.1 ps against 24.6 ps, within the sign-off's limit.
- The power figures of release 1.1 count the virus activity, in which every
  lane reports in every cycle. Under the project's long test the block's own
  power fell from 11.42 to 7.58 mW, a project figure only.
- In the routed ECO, the Vt swap's guard reads the worst slack over both
  loaded corners at once (``sta::worst_slack_cmd``). After the swaps it read
  -439.2 ps, while the same session's report by corner and a fresh session on
  the final database read +21.1 ps at SS, so the guard undid 31 swaps on a
  reading whose cause was not found. The sign-off times the result on its own.

Release 1.0
-----------

Release 1.0 of the VROB, the element-group reorder and commit unit of one
vector core, is commit 94a77e3. Run r22 built it from a clean clone with
``make signoff`` and signed it off with ``signoff run signoff/vrob.toml
--release`` in the same checkout (``SIGNOFF PASS``, 30 checks passed, four not applicable). It is one flat ASAP7 block of 195.102 x 99.9 um at 0.9 GHz
(1.111 ns) with eight register-file macros, full scan and a ring control port
on its own clock. *VROB integration* tells you how to place, clock, reset,
test and supply it.

Contents
~~~~~~~~

===========================  ==================================================
item                         where
===========================  ==================================================
abstract                     ``views/vrob.lef``
timing models                ``views/vrob_slow.lib``, ``vrob_typical.lib``,
                             ``vrob_fast.lib``
netlist                      ``vrob.v``, written by ``make views`` and not
                             committed
constraints                  ``views/vrob_func.sdc``, ``vrob_shift.sdc``
pin order                    ``views/vrob_pins.txt``
scan chains                  ``views/vrob_scan_chains.txt``
clock latency                ``views/vrob_clocks.txt``
GDS and SPEF                 ``vrob.gds`` and ``vrob.spef``, written by
                             ``make views`` and not committed
IR maps                      ``runs/vrob_ir.png``, at the bench run
                             ``+test=workload``, and the placed-design
                             estimate ``runs/vrob_placed_ir.png``
grid changes                 *VROB power and IR drop*, Changes for IR drop
documents                    ``doc/``: specification, interface,
                             micro-architecture, testbench, protocol models,
                             physical flow, design review, integration, power
                             and IR drop, this note
run record                   ``runs/``: the run table, a record of each run
                             that decided something, ``signoff.csv``
sign-off configuration       ``signoff/vrob.toml``, its limits
                             ``signoff/vrob.limits.toml`` and the pending list
                             ``signoff/pending``
===========================  ==================================================

Rebuilding
~~~~~~~~~~

Run these from the root of a clean checkout of the release commit:

.. code-block:: sh

   make signoff                                 # flow to GDS, ECO, sign-off, own checks
   make views                                   # hand-off views from the ECO's database
   signoff run signoff/vrob.toml --release      # the release bars, nothing may be open

``make signoff`` runs at 6 threads, the count at which the committed views
were built, and takes about 3.5 hours. It writes the views as well, and it
fails when the sign-off fails or a project check fails. Only ``SIGNOFF PASS``
is sign-off, and the release run admits no open item. Run r22 ran the
first and the last of these on 94a77e3 (``runs/r22-release.rst``), and its database, views
and figures equal those of run r21 (``runs/r21-release.rst``).

Closed and open
~~~~~~~~~~~~~~~

Closed: the specification and interface, the design review, the two Murphi
models, the RTL (frozen with the outline), the testbench with its reference
model, mutants and coverage in CI, the constraints of both modes, the flow to
GDS with the routed ECO, shift timing on all 8,640 scan flops, the IR map and
hot spots, the IR aim of 1.6% on both rails, the hand-off views, the scan
capture simulation, and the integration and power notes.

Open: ``signoff/pending`` holds no row. The placed-design IR map is the
project's own estimate, and the clock trunk has no non-default rule. The
records of runs r21 and r22 list what was not run.

Known weaknesses
~~~~~~~~~~~~~~~~

- The register files have typical timing only (derated by 10%), no layout and
  no characterized power, so macro paths, power and IR drop are estimates.
- The activity for power has no glitches, and the drop is analysed statically
  only.
- The DRC deck runs on 40 of the die's 200 windows, as the sign-off samples
  them.
- Two mutants survive (*VROB testbench*), and the Murphi models are cut down
  (*VROB protocol models*).
- The scan simulations use zero-delay cells, and the release's capture run
  pulsed both clocks together. A later commit captures on one clock per
  pattern and was run on the release database (*r22-release*).
- The clock trunk is routed at default spacing. A double-spacing rule
  (``VROB_CLOCK_NDR=1``) slowed detailed routing 2.7 times and is off.
- The channels between the macro pairs have no M7 straps, and the worst
  nodes of both rails (1.28% and 1.22%) lie in one of them.
- The IR map of the placed design is an estimate of the project's, because
  the sign-off's ir check needs routed parasitics.
- About 1,450 hold buffers serve input ports, whose minimum input delay of 0
  counts from the mean clock arrival.
- The LEF abstract blocks every layer over the whole block.
