VROB specification
==================

The VROB is the element-group reorder and commit unit of one vector core. It
sits between rename and the eight vector lanes, holds 128 instructions of up to
64 element groups each, and commits up to eight groups per cycle in program
order. It returns old physical registers to rename, holds fences and ordered
stores until older stores are acknowledged, and reports a precise fault state
to the scalar core. It is one flat block in ASAP7, clocked at 1.0 GHz
(1.000 ns), with eight register-file macros. The same block also serves the
0.9 GHz part of the requirements, because every port budget is given in ps
from the clock edge and a longer period only adds slack.

What is seen at the ports and in the control registers is specified in the
companion document, *VROB interface*. This document is the plan: units,
memories, clocks, resets, scan, floorplan, power grid and the sizes and margins
that follow from them. The micro-architecture of each unit is described in
*VROB micro-architecture*.

Names
-----

==================================  ============================================
item                                name
==================================  ============================================
sign-off level (one, flat)          ``vrob``, limits in ``signoff/vrob.limits.toml``
clocks (SDC name equals the port)   ``core_clk`` 1.000 ns, ``ring_clk`` 5.0 ns
resets                              ``core_rst_n``, ``ring_rst_n``
modes                               ``func``, ``shift``
sizing parameter                    ``WINDOW_DEPTH``, head-window entries
throughput and latency figures      ``commit_groups_per_cycle``, ``report_to_release_cycles``
==================================  ============================================

Units and data flow
-------------------

Rename writes each instruction into the entry at the tail. The lanes report
element groups, the coalescer merges them into done and fault vectors, and the
head window keeps the rows of the oldest entries in flops so that commit and
release can be decided in one cycle.

=================  =====================  =====================================
unit               module                 job
=================  =====================  =====================================
allocator          ``vrob_alloc``         tail pointer, per-entry status flops,
                                          payload and old-tag writes
lane input         ``vrob_lane_buffer``   offer register and one row behind it,
                                          one per lane
coalescer          ``vrob_coalesce``      merges the reports for one even and one
                                          odd entry into one masked write per bank
head window        ``vrob_window``        done and fault rows of the
                                          ``WINDOW_DEPTH`` oldest entries, fed by
                                          a refill queue
commit             ``vrob_commit``        one-cycle decision over the head and the
                                          next entry
release            ``vrob_release``       release pointer, old-tag prefetch, two
                                          tags per cycle
precise merge      ``vrob_precise``       vstart, cause and payload of a faulting
                                          head, flush
ordering           ``vrob_order``         store count, fence and ordered-store hold
ring port          ``vrob_ring``          control registers, crossing to
                                          ``core_clk``
wrappers           ``vrob_sram_64x64``,   macros, clock gate, synchronizers
                   ``vrob_sram_128x64``,
                   ``vrob_clock_gate``,
                   ``vrob_sync``,
                   ``vrob_reset_sync``
=================  =====================  =====================================

Commit rule
~~~~~~~~~~~

A group of an entry commits once it is done, every older entry has committed
that group and can no longer fault, and every older fence or ordered store has
been allowed to commit. Within an entry, groups commit in order, and commit
stops at a faulting group. The decision takes exactly one cycle, because the
next window depends on it. At most eight groups commit per cycle, over the head
and the entry after it, which have opposite parity. A 64-group instruction
therefore retires in eight cycles, and instructions of up to four groups retire
two per cycle. The entry after the head commits only in a cycle in which the
head retires. This gives the same retirement rate as the full rule and keeps
the decision to two entries.

Release rule and the latency bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The old tags of an entry are returned once that entry and every older entry can
no longer fault, so release runs up to ``WINDOW_DEPTH`` entries ahead of the
head. Tag 0 of each entry is kept in flops, and tags 1 to 7 are read from the
old-tag macro by a prefetch that follows the release pointer. Each cycle, every
entry that a report has just made releasable (at most one even and one odd)
takes a release slot for its tag 0. The slots left over drain the remaining
tags oldest first. An entry's slot is free again only when it has retired and
returned every tag.

A report reaches the release pins in five cycles, which leaves two cycles in
hand against the bound of seven:

=====  ===================================================================
cycle  stage
=====  ===================================================================
0      report at the lane pins, captured in the lane's offer register
1      coalesce: decode, merge per entry, select banks, match the window
2      window row update, masked bank write
3      can-no-longer-fault per entry and its prefix over the window
4      release slot arbitration, release register
5      output register, tag at the release pins
=====  ===================================================================

The reserved slots make the bound independent of the release backlog and of
the window depth. A report to an entry outside the window makes no entry
releasable, and the bound does not apply to it.

Stores and fences
~~~~~~~~~~~~~~~~~

The ordering unit keeps a 6-bit count of stores that the memory unit has still
to acknowledge, with a limit of 63. A store is counted when its group 0
commits, or when its fault in group 0 is reported with a vstart above 0,
because only then does the memory unit perform some of its elements. A store
with no groups is never counted, so it never waits for an acknowledge. Counting
at group 0 rather than at retirement gives the same total and lets the count
be checked against its limit in the cycle that adds to it. A fence retires, and
an ordered store commits its group 0, only as the head with the count at zero,
and no younger entry commits while either waits. A flush never changes the
count, so a discarded store is never waited for and a committed store is still
waited for after a trap.

Faults and flush
~~~~~~~~~~~~~~~~

The precise merge reads the head's fault record and payload every cycle. When
commit stops at the head's lowest faulting group, it presents the entry, pc,
vl, vtype, vstart and cause, and holds them until ``scalar_flush``. The
elements below vstart of the faulting group count as performed, so a store that
faults in group 0 above element 0 is counted. The flush discards the faulting
entry and every younger entry. Entries that retired before the fault keep their
release state.

Rates kept by any restructuring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline may be changed for timing, for example by moving logic across a
register or by adding a stage to the report path, only while these hold:

- Eight groups commit per cycle over the head and the entry after it
  (``commit_groups_per_cycle``).
- Two instructions of up to four groups retire per cycle.
- The commit decision takes one cycle.
- A report at the lane pins puts its entry's tag 0 on the release pins within
  7 cycles (``report_to_release_cycles``). The stages listed above take 5.

Every port also keeps the behaviour that *VROB interface* gives it. A register
added to the ``lane_ready`` loop would make a lane see its stall a cycle later
and overrun the two-entry skid buffer, so it is an interface change. A new
stage or bypass in report cycles 0 to 3 must be added to the pipeline model
(*VROB protocol models*) and checked with ``make model``.

Memories
--------

All memories are ``fakeregfile`` macros of the ASAP7 platform. Each has one
read port and one masked write port, both clocked by ``core_clk``. Read data
appears 218 ps after the read clock on a typical-only view, which is derated by
10% at sign-off, to 240 ps. A read and a write of one row at the same edge
return the old data. The models are the project's own, because the platform's
have other ports.

=================================  ==================  =====  ===================  ==================
memory                             macro               count  written by           read by
=================================  ==================  =====  ===================  ==================
done vectors, even and odd entry   fakeregfile_64x64   2      coalescer            window refill
fault vectors, even and odd entry  fakeregfile_64x64   2      coalescer            window refill
payload (pc, vl, vtype)            fakeregfile_128x64  2      allocator            precise merge
old physical tags 1 to 7           fakeregfile_128x64  1      allocator            release prefetch
fault records (element, cause)     fakeregfile_128x64  1      coalescer            precise merge
=================================  ==================  =====  ===================  ==================

Rows are never cleared. The allocator sets a fresh-row flag at dispatch. The
first write to a fresh row writes the whole row, and a refill read of a fresh
row returns zeros. The flag is cleared in the cycle in which the coalescer
decides the whole-row write, so a report in the next cycle makes a masked
write. The window and the refill queue take every write to a row that is being
read or is queued. An entry that enters the window within two cycles of its
dispatch takes its commit fields and tags from the dispatch register and the
per-entry flops, never from a row written in the same cycle.

Clocks, resets and test
-----------------------

============  ========  =======  ===================================================
clock         period    mode     what it clocks
============  ========  =======  ===================================================
core_clk      1.000 ns  func     everything but the ring half of the ring port
ring_clk      5.0 ns    func     the ring half of the ring port, asynchronous
both          10 ns     shift    every scan chain, at 100 MHz
============  ========  =======  ===================================================

Clock gates (``ICGx1``, test enable on ``scan_en``) gate the window rows, the
per-entry status and idle pipeline stages. Each macro clock pin (``rclk`` and
``wclk``) has a clock buffer of its own beside the macro, fed from the net one
level above the nearest leaf buffer of the flops (``VROB_MACRO_CLOCK_LEVELS``,
default 1). The macros are therefore clocked early on purpose (*VROB
integration*, Clocks and latency, gives by how much).

Each reset pin feeds a two-flop chain in its own domain, and the chain's output
is used as a synchronous reset. Scan flops in ASAP7 have no asynchronous reset,
so assertion is synchronous too. The ring crossing is a four-phase handshake
with two-flop synchronizers on the request, acknowledge and in-reset levels,
and held data. The minimum length of each reset is given in *VROB interface*,
Resets. It is set by the slower clock, because the other domain must sample
the in-reset bit through its synchronizer. The ring reset needs two ring
cycles and is given 20 ns. The core reset must outlast the path to the ring
half's registered ready, which takes four core and four ring cycles at worst
(4 x 1.000 + 4 x 5.0 = 24.0 ns, and 24.4 ns at 1.111 ns). It is given 30 ns,
the same as in release 1.1, so the figure at the pins does not change.

Full scan replaces every flop. ASAP7's scan flop (``SDFH``) has only an
inverted output, so the chains invert. Seven chains run on ``core_clk`` and one
on ``ring_clk``, so no chain mixes clocks, and no chain ends on the first stage
of a synchronizer. The project's own database script swaps and stitches the
flops, because the flow's ``scan_replace`` fails on ASAP7.

In shift mode ``scan_en`` is a tester input with the shift budget (3000 ps
from the mean ``core_clk`` arrival), not a constant. The clocks are related in
shift mode, so that one budget also times the SE pins of the ring-domain
flops. A second budget on ``ring_clk``, whose tree is about 185 ps shorter,
would make the tester's one signal look early at every core flop. A constant 1 on
a clock gate's SE leaves the gate's output without a clock in static timing,
so about two thirds of the scan flops would go untimed. With ``scan_en`` free,
shift mode times the shift path of every scan flop, the capture cycle at
100 MHz, the ``scan_en`` buffer tree and the clock gates' SE checks. In
functional mode ``scan_en`` is held at 0. Every one of the scan flops (8,380 at
window depth 4 in the 1.0 GHz grade's synthesized netlist) must have setup
and hold checks at its SI pin in both modes.

The chains are stitched by location after global placement and stitched again
once the clock tree is built. The second pass keeps each chain's flops and
orders them leaf by leaf, so that consecutive flops share a leaf buffer and a
move to another leaf goes to the nearest one with an earlier or equal clock
where it can.

Timing budgets
--------------

The budgets below follow from the targets of the requirements. Port delays
count from the mean clock arrival at the registers, and the port budgets in ps
are the same as in release 1.1.

A register-to-register path on ``core_clk`` has 1000 - 30 = 970 ps after the
setup uncertainty. An input with a budget of B ps leaves 1000 - B - 30 ps to
its input register, so the lane inputs get 1000 - 610 - 30 = 360 ps. An output
with a budget of B ps leaves the same 1000 - B - 30 ps from the clock to the
pin. The ring port is timed on the 5000 ps ``ring_clk`` and the scan ports on
the 10000 ps shift clock in the same way. The macro Liberty views
(``fakeregfile_64x64`` and ``fakeregfile_128x64``) give a flat read of 0.218 ns
from ``rclk`` to ``rdata_out`` at every slew and load, at the typical corner
only. With the 10% macro derate this is 218 x 1.10 = 239.8 ps, taken as
240 ps, which leaves 970 - 240 = 730 ps from the read clock to a register. The
730 ps assume no skew between the macro and register clocks; the macros'
early clock (Clocks, resets and test) lengthens a read path and shortens a
path into a macro by as much. The figures do not include the capture
flop's setup time or the 5% OCV, which static timing adds.

==========================  ==========  ===========================================
path                        budget      inside the block
==========================  ==========  ===========================================
register to register        1000 ps     970 ps after 30 ps setup uncertainty
dispatch input              500 ps      470 ps to the input register
lane input                  610 ps      360 ps to the input register
store acknowledge, flush    550 ps      420 ps to the input register
release, commit output      450 ps      520 ps from the clock to the pin
precise state output        550 ps      420 ps from the clock to the pin
ring port, in and out       2000 ps     2970 ps on ``ring_clk``
macro read to register      970 ps      730 ps after the 240 ps derated read
scan shift, every port      3000 ps     6970 ps at 100 MHz
==========================  ==========  ===========================================

Every port is registered right behind the pin. The lane inputs, with the
smallest budget, see only the pin buffer, the wire, the two multiplexer levels
in front of the offer register and the flop.

Floorplan
---------

The outline is a rectangle of about 2:1 at 54% utilization. Utilization is the
area of standard cells (without fill, decap and taps) and macros over the core
area, measured by the project's own floorplan check. The macros take
4 x 234 + 4 x 281 = 2,060 um2.

The RTL is frozen at commit de4134a, and the outline with it. The routed design of run r14 has
7,765 um2 of standard cells, so cells and macros take 9,825 um2, and 54% of
that is a core of 18,194 um2. In whole sites and rows this gives:

==============  =====================  ==========
item            size (um)              area (um2)
==============  =====================  ==========
core            190.782 x 95.58        18,235
die             195.102 x 99.9         19,491
==============  =====================  ==========

The core lies 2.16 um inside the die on every side. From now on an RTL change
needs a reason from a report, a review or a failing test.

The data flow runs from the north edge down and back. The coalescer and the
head window sit under the lane pins, commit in the middle of the north band,
and the allocator and release arbitration under the rename pins. The eight
macros stand in one row along the south edge, flush with the core edge: the
four 64x64 banks under the lane half and the four 128x64 macros under the
rename half. Each pair stands back to back (R0 and MY) with its pins facing a
channel of logic, and soft blockages keep the channel mouths open. The precise
merge, ordering logic and ring port sit in the south-west, near their pins. The
north pin order is given in *VROB interface*, Pin order.

Power grid and IR drop
----------------------

Signals use M1 to M7, and M8 and M9 carry power only. The grid has M1 and M2
rails, M5 straps (also over the macros' M4 supply pins), M6 and M7 straps, and
a wide M8 and M9 mesh. Bumps at 50 um pitch, alternating VDD and VSS in a
checkerboard, lie over the block and feed M9. The lattice is centred on the
die: with a die of W x H um and nx x ny bumps, the first centre is at
((W - 50(nx - 1))/2, (H - 50(ny - 1))/2), and every 20 um pad lies inside the
die, so nx = floor((W - 20)/50) + 1 and ny = floor((H - 20)/50) + 1. A die of
180 x 90 um carries 4 x 2 bumps, and 170 x 70 um is the smallest outline that
keeps them. The frozen die of 195.102 x 99.9 um carries 4 x 2 bumps, and each
bump feeds its net's M9 straps under the pad at points 2 um apart.

The requirement is a static drop of 3% per rail at 1.25 times the power-virus
power. Static drop is proportional to current, so the sign-off limit is 2.4%
at the power-virus power itself. The power virus is the bench run
``+test=workload``. The macros have no characterized power and are charged
1.2 mW per 64x64 and 2.0 mW per 128x64, as estimates, so the macro row draws
12.8 mW. These are full-rate figures for the 0.9 GHz part, and the sign-off
charges them as they stand. Scaled to full rate at 1.0 GHz, a 128x64 macro
draws 2.0 x 1.111 = 2.222 mW, and at 0.7 V and 1.25 times that power 2.222 x
1.25 / 0.7 = 3.97 mA (3.6 mA at 0.9 GHz). The vias were sized for 3.6 mA,
and their check at 3.97 mA belongs to the 1.0 GHz release. The macro row gets its own grid (M5 at 2 um pitch or less over the
macros' M4 pins), because it draws far more power per area than the logic.

The design aims at 1.6% per rail at the power-virus power, two thirds of the
limit, to leave margin for the estimated macro power. A hot spot is a 10 x 10
um window of the drop map whose worst node drops at least 1.2% of VDD and at
least 0.15% of VDD more than the mean worst drop of its eight neighbouring
windows. A hot spot is cleared at its cause, by spreading the drivers that
make it or by adding straps and vias where the grid is thin, never by a wider
limit.

Sizing
------

The requirements estimate about 48,000 instances before scan at a window depth
of 8, with 4 to 16 accepted after trial synthesis. The depth sets how far
release runs ahead of the head, not the commit rate, and the 7-cycle bound
does not depend on it, because the reserved release slots serve the entries
that reports complete whatever the depth. The flow's synthesis (run r08,
ASAP7 cells, slow corner, hierarchy kept) counts:

==================  ==========  ==========
module              depth 8     depth 4
==================  ==========  ==========
window and refill   20,131      16,956
(refill alone)      13,034      13,048
allocator           14,916      14,916
release             7,020       6,945
coalescer           4,951       5,073
commit              2,371       1,688
lane buffers (8)    3,336       3,336
ring port           1,448       1,366
precise, order      563         554
total               55,048      51,146
==================  ==========  ==========

Depth 4 comes nearest 48,000 instances, so ``WINDOW_DEPTH`` is 4. The
allocator's per-entry status (5,181 flops for 128 entries) and the refill
queue do not shrink with the depth, which is why the block stays above the
estimate. Every bench run passes at depth 4 with the same figures as at
depth 8: 8 groups committed per cycle and a worst report-to-release latency of
5 cycles.

Protocol rules from the models
------------------------------

The message protocol and the report pipeline were model-checked with Murphi
before and beside the RTL (*VROB protocol models*, with sizes, state counts
and what each model leaves out). Writing the models fixed the rules below,
which the RTL follows:

- An entry is free when both the head and the release pointer have passed it,
  so the allocator counts entries in use from the older of the two. The head
  runs from ``WINDOW_DEPTH`` entries behind the release pointer to 128 entries
  ahead of it, and the allocator orders the two over that whole range. Counting
  from the release pointer alone gave a live entry out again when the head
  owed no tag (first counterexample).
- The precise merge never presents a fault record read at the edge at which
  the record is written. It waits one cycle after commit first stops at the
  fault, and a cycle after the head changes (second counterexample).
- The room in the store count is judged on the count at the start of the cycle
  plus the stores counted earlier in the same cycle. An acknowledge gives room
  from the next cycle.
- An ordered store with no groups waits like a fence and is never counted. A
  fence with groups commits its group 0 only as the head with the count at
  zero.
- Only the reported entry is made releasable by a report, and its tag 0 takes
  a release slot in the next cycle.
- A refill read returns zeros for a fresh row and for a row whose whole-row
  write is at the same edge. Each write is merged into the window row, the
  queue rows, the read captured at its edge and the read sampled at its edge.
- A flush clears every stage at its edge, and the writes of the flush cycle
  are dropped.

Both counterexamples are bench cases, in the ``window`` and ``fault`` runs.

Verification
------------

The testbench is written from *VROB interface* alone and checks the design
against its own reference model. Its runs and figures are described in
*VROB testbench*. The message and pipeline protocols are model-checked with
Murphi, as *VROB protocol models* describes. Each finding of the design review
has its bench case or run, listed in *VROB design review*.
