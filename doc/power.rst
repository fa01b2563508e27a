VROB power and IR drop
======================

This note analyses release 1.1 at 1.111 ns (runs r22 to r24) unless a figure
names another run. Release 2.0 at 1.000 ns draws 28.09 mW in the power virus,
with the drop at 1.07% on VDD and 1.20% on VSS (run r34), and its power report
by group and unit is ``runs/r34/power.txt``.

The VROB draws its power from a grid that runs from the rails on M1 and M2 up
to a mesh on M8 and M9, fed by eight bumps over the block. The densest
switching lies in two places: the macro row along the south edge, which draws
43% of the power on 11% of the core, and the coalescer and head window under
the lane pins of the north edge.

Power at the power virus
------------------------

The power virus is the bench run ``+test=workload``. Every lane reports in
every cycle to one even and one odd entry with changing data, dispatch and
release run at full rate, and every macro is read in every cycle. The sign-off
simulates it on the final netlist at the period of ``core_clk`` (1.000 ns from
release 2.0, 1.111 ns before), takes the activity of at least 95% of the pins
(clock pins included) from that simulation, and computes power at the typical
corner (0.7 V, 25 C) with the extracted parasitics.

===================  ======  =================  ==================
group                cells   run r17, sign-off  run r18, final (mW)
===================  ======  =================  ==================
clock network        2,208   4.86 mW            4.96
registers            8,640   not recorded       5.25
combinational logic  44,595  not recorded       6.14
macros               8       12.87 mW           12.80
total                55,451  29.15 mW           29.16
===================  ======  =================  ==================

The figures of run r18 come from ``make power-report`` on the ECO's final
database with its SPEF and the sign-off's activity, which covers every pin.
Its total lies 0.3% below the sign-off's 29.24 mW for the same run, which
reads the parasitics of its own extraction. At 0.7 V the virus draws about
42 mA a rail. The record of run r17 does not split registers from logic.
Run r21, with the denser top mesh, gives the same figures within 0.002 mW
(``runs/r21/power.txt``).

The units draw as follows in run r18 (``runs/r18/power.txt``), in mW. Each
cell counts in the unit whose instance name it begins with. Clock buffers,
hold buffers and the buffers added by repair have rows of their own, and the
macros' 12.8 mW count in the memories.

=======================  ======  =====  =========  =====  ======
unit                     cells   clock  registers  logic  total
=======================  ======  =====  =========  =====  ======
allocator                14,489  0.165  2.374      0.362  2.901
head window and refill   15,866  0.007  0.828      1.819  2.655
release                  6,395          0.193      1.142  1.336
lane buffers             3,107          1.146      0.184  1.330
coalescer                5,069   0.002  0.239      0.371  0.612
commit                   1,564          0.124      0.179  0.303
ring port                1,310          0.218      0.048  0.266
precise, order, reset    528            0.130      0.013  0.143
memories and wrappers    792                       0.191  12.991
top-level logic          256                       0.642  0.642
clock tree               2,054   4.786                    4.786
hold buffers             2,494                     0.411  0.411
repair and port buffers  1,527                     0.782  0.782
total                    55,451  4.961  5.254      6.144  29.159
=======================  ======  =====  =========  =====  ======

In run r18 the macros thus draw 43% of the power on 11% of the core area,
about 6.2 W/mm2, against about 1.0 W/mm2 for the standard cells on the rest.

Estimates
---------

The register files have no characterized power. The platform's Liberty for
``fakeregfile_64x64`` and ``fakeregfile_128x64`` carries placeholder figures
(about 4.9 mW of clock-pin energy and 0.13 mW of leakage a macro), which put
the macro row at 52.7 mW in run r13. ``make macro-libs`` writes a copy of each
Liberty without its ``internal_power`` groups and its cell leakage
(``scripts/macro_liberty.py``), and the sign-off reads these copies. Each
macro is then charged the specification's full-rate estimate from
``power.macro_mw``, 1.2 mW for each of the four 64x64 and 2.0 mW for each of
the four 128x64 macros, 12.8 mW in all, whatever the activity. The
fault-record macro is read but never written in the power virus, so its
estimate is on the high side.

The activity has no glitches, because the sign-off does not count them. The
logic's power is low by the glitch share, which was not measured. Power and IR
drop are therefore estimates, and the sign-off notes both.

Where the power goes
--------------------

The sign-off's activity comes from ``+test=workload``, the power virus. Every
lane reports a group in every cycle to one even and one odd entry, dispatch and
release run at full rate, and every macro is read in every cycle, so the units
switch about as often as the design allows. A saving measured under it is a
saving at the worst-case current, for which the static IR drop and the supply
are sized. It says less about a typical run, in which most entries and lanes
sit idle for many cycles. Logic and data-pin power then fall, while an ungated
clock toggles in every cycle whatever the data do and takes a larger share. A
change that stops idle clocks is therefore likely to gain at least as much
under a typical activity, while a change that trims data toggles gains less.
For example, 1 mW is 6.1% of the block's own power under the virus and 8.8%
under the long test below. You should judge a change under both.

``make power-report`` writes, besides the group and unit tables above, three
more tables on the same database, parasitics and activity:

- the clock-pin power of the flops by unit, and of every register group
  whose flops no clock gate stops, sorted by that power;
- the clock network by level of the tree;
- the hold, port and repair buffers.

A register group is the flops of one RTL register, named without the bit
index and with every generate index written as ``[*]``, so that the 128
entries of ``alloc/status[*].lowest`` form one group. A flop is gated when the
trace from its CLK pin back to the clock port passes an ICG. OpenSTA does not
split an instance's internal power by pin, so the report sets every other pin
of each flop to no toggles, with its duty kept, and takes what remains as the
clock-pin power. The CLK pin's energy in the Liberty depends on the state of
the other pins, which the kept duty still weights as before. A group holds its
value when a flop's own QN net lies in the fan-in of its D pin within three
logic cells, buffers and inverters not counted. The report also marks the
flops that synthesis mapped from a register with an enable (a ``$_SDFFE_``
style name), because the fan-in test also marks counters.

``make power-report-bench`` makes the same report under a bench activity of
the project's own, ``+test=long`` by default (``POWER_TEST``). It simulates the
final netlist with the locked testbench in Verilator, with the kit's cell
models from ``make sim-cells``, traces the design's nets to a SAIF file, turns
the toggles into net activities (``scripts/power_saif.py``) and gives each
pin the activity of its net. The simulation has zero delay, so it has no
glitches, and logic power is low by the glitch share, as in the sign-off. The
report fails when the activity covers less than 95% of the pins, when a line
of the activity cannot be read, or when an input is missing. These figures are
the project's own, not the sign-off's, and every table of such a report says
so in its title. The long test runs 9,377 core cycles (10.4 us): 400 cycles
of warm-up and 2,048 measured cycles of 64-group instructions on all lanes,
then 4,500 cycles of mixed lengths, random lanes and faults, then the drain.
On the netlist it passed at 8.000 groups a cycle, with a worst report to
release of 5 cycles.

Register clock pins
~~~~~~~~~~~~~~~~~~~

On run r22's release database, the flops draw as follows. The block's own
power is the total less the macro estimates, 16.36 mW under the virus and
11.42 mW under the long test (the project's own figure). These are the
baseline of release 1.1, and the whole reports are committed as
``runs/r22/power_workload.txt`` and ``runs/r22/power_long.txt``.

=======================  =====  ==============  ==============  ==============
flops                    count  clock pin,      registers,      clock pin,
                                virus (mW)      virus (mW)      long test (mW)
=======================  =====  ==============  ==============  ==============
ungated, 124 groups      3,127  3.387           3.921           3.321
gated, 23 groups         5,513  0.573           1.332           0.350
all                      8,640  3.960           5.254           3.671
=======================  =====  ==============  ==============  ==============

The ungated flops are a third of the flops but draw 86% of the clock-pin
power, because a gated flop's clock stops while its entry is idle. The
largest ungated groups hold their value through a feedback mux and rarely
change, which makes them the candidates for gating:

===============================  =====  =========  ==========  =========  =====
group                            flops  clock pin  Q toggles,  clock pin  holds
                                        virus      virus       long test
===============================  =====  =========  ==========  =========  =====
``alloc/status[*].lowest``       896    1.011      0.0%        1.011      yes
``link[*].buffer/skid_first``    272    0.307      0.0%        0.282      yes
``link[*].buffer/skid_second``   272    0.307      0.0%        0.282      yes
``link[*].buffer/input_report``  272    0.285      35.5%       0.281      no
``window/refill/bank[*]``        128    0.145      0.0%        0.144      yes
``.flight_done``
``window/refill/bank[*]``        128    0.145      0.0%        0.144      yes
``.flight_fault``
``alloc/status[*].fresh``        128    0.144      1.5%        0.135      yes
``alloc/status[*]``              128    0.142      1.5%        0.143      yes
``.tag_zero_sent``
===============================  =====  =========  ==========  =========  =====

Clock-pin power is in mW, and Q toggles is the share of cycles in which a
flop's output changes. The lane input register (``input_report``) loads in
every cycle and has no hold path, so a gate would not stop its clock under the
virus. The full list is in the report.

Clock tree by level
~~~~~~~~~~~~~~~~~~~

Each clock network cell is placed by the net that it drives. Leaves drive a
flop's CLK pin, branches drive a leaf cell or an ICG, and the trunk is the rest
from the port down. Cells below an ICG are counted apart. In mW, on run r22's
database:

================================  =====  ========  =========  =========
level                             cells  virus     of which   long test
                                                   switching
================================  =====  ========  =========  =========
trunk                             87     0.295     0.162      0.273
branches                          329    1.119     0.545      1.031
leaves                            970    3.070     1.324      2.861
macro drivers                     16     0.270     0.187      0.270
clock gates (ICG)                 139    0.057     0.003      0.052
dummy loads (``clkload``)         667    0.150     0.000      0.147
clock network                     2,208  4.960     2.221      4.633
================================  =====  ========  =========  =========

The leaves above the gates (282 cells) draw 2.547 mW of the leaves' 3.070 mW
under the virus. The clock network's power hardly changes between the two
activities, because only the 999 buffers below the gates and the 139 ICGs
see the enables.

Inserted buffers
~~~~~~~~~~~~~~~~

Buffers count by their instance name wherever they stand, hold buffers as
``hold<number>``, port buffers as ``input<number>`` and ``output<number>``, and
repair buffers as the numbered ``place``, ``load_slew``, ``rebuffer`` and
``wire`` cells. The share is of the block's own power.

==================  =====  ==========  ======  ================
buffers             cells  virus (mW)  share   long test (mW)
==================  =====  ==========  ======  ================
hold                3,667  0.762       4.7%    0.335 (2.9%)
port                684    0.241       1.5%    0.091 (0.8%)
repair              1,845  1.724       10.5%   0.675 (5.9%)
==================  =====  ==========  ======  ================

Of the hold buffers, 1,173 stand inside a unit and are counted there in the
unit table, which is why its hold row shows only the 2,494 others. Most of
the repair buffers' power is the switching of the long nets that they drive,
so it belongs to those nets rather than to the buffers.

Release 1.1
~~~~~~~~~~~

The groups at the top of the ungated table hold their value in every cycle
of the virus, so they now sit behind clock gates (doc/microarchitecture.rst,
*Clock gating*), and the routed ECO swaps SLVT cells with setup to spare to
their LVT twins. Run r24 built release 1.1 (``runs/r24-release.rst``,
``runs/r24/power.txt``, ``runs/r24/power_long.txt``):

=======================  ==================  ==================
figure                   r22, release 1.0    r24, release 1.1
=======================  ==================  ==================
power, sign-off          29.24 mW            25.88 mW
clock network            4.96 mW             3.57 mW
registers                5.25 mW             3.43 mW
logic                    6.16 mW             6.01 mW
own power                16.37 mW            13.02 mW
leakage                  0.155 mW            0.088 mW
own power, long test     11.42 mW            7.58 mW
ungated flops            3,127 (3.39 mW)     1,157 (1.17 mW)
hold buffers             3,667 (0.76 mW)     3,853 (0.91 mW)
IR drop, worst rail      1.28%               1.17%
=======================  ==================  ==================

The clock network lost most in the leaves above the gates (2.55 to
1.01 mW), which now drive 1,157 flops instead of 3,127. The Vt swap took 5,255
cells from SLVT to LVT (SLVT from 11.3% to 1.7%) and lowered leakage and the
logic's internal power. The gate enables and the extra hold buffers added to
the logic. The gain is larger under the long test (34%) than under the virus
(20.5%), as expected for a change that stops idle clocks. The largest
ungated groups left are the lane input registers, which load in every cycle
of the virus, and ``alloc/status[*].fresh``, whose clear comes too late for a
gate.

Bumps and grid
--------------

Eight bumps of 20 um at a 50 um pitch lie over the block, ``VDD`` and ``VSS``
in a checkerboard, centred on the die:

==========  ==========  ==========  ===========  ===========
row         x = 22.551  x = 72.551  x = 122.551  x = 172.551
==========  ==========  ==========  ===========  ===========
y = 74.95   VSS         VDD         VSS          VDD
y = 24.95   VDD         VSS         VDD          VSS
==========  ==========  ==========  ===========  ===========

Each bump feeds the four M9 straps of its net that pass under its pad, at
points 2 um apart along each strap, 40 points a bump and 160 a rail.
``flow/bumps.tcl`` derives the points from the die box, and ``make
check-bumps`` compares them with the ``[power]`` table of
``signoff/vrob.toml``. ``flow/pdn.tcl`` builds the grid (widths and pitches
in um):

======  =====  ==========  ==========  ==========================================
layer   width  pitch       direction   where
======  =====  ==========  ==========  ==========================================
M1, M2  0.018  0.54        rails       every row of standard cells
M5      0.12   5.4         vertical    whole core
M5      0.12   1.92        vertical    over each macro, on its M4 rails
M6      0.288  5.4         horizontal  whole core
M7      0.544  pair pitch  vertical    two pairs in the column of each macro pair
M8      1.5    5.0 a net   horizontal  whole core
M9      1.5    5.0 a net   vertical    whole core, block pins
======  =====  ==========  ==========  ==========================================

The grid differs over the macros and in the channels between them:

- Over each macro, M5 stands at 1.92 um on the macro's M4 supply rails, with
  vias from M4 to M6.
- M7 stands only in the columns of the four macro pairs, two ``VDD`` and
  ``VSS`` pairs in each, 2 and 9 um from the pair's west edge and repeated at
  the pair pitch. They run the whole height of the core.
- The channels between the pairs, and the columns above them, have no M7,
  because the buses between the logic and the macros run down them.

The north band (y from 67.77 to 97.74 um, under the north pins) has the core
grid alone, and no strap was added there. Its worst drop is 0.86% on
``VDD`` and 0.93% on ``VSS`` in run r21 (1.13% and 1.14% in r18). In the
global routes of run r18 the straps and the signals take these shares of the
band's tracks, and run r21 gives the same (``runs/r21/north_band.txt``):

=====  ===========  ==========
layer  straps take  signal use
=====  ===========  ==========
M2     14.1%        28.8%
M5     6.5%         3.5%
M6     13.8%        5.0%
M7     4.9%         0.0%
=====  ===========  ==========

Signal use is the route guides' demand over the tracks that the straps leave
free. M8 and M9 carry no signal, and their straps take 60% of their
width. The V6 cuts are spaced 78 nm apart and the V8 cuts 114 nm apart, because
the stock via arrays break the deck's spacing there.

Changes for IR drop
~~~~~~~~~~~~~~~~~~~

Run r13 failed at 4.55% on ``VDD`` and 3.76% on ``VSS`` against 2.4%, with
the placeholder macro power and four feed points a bump. Run r15 took the
placeholder power out and fed each bump along its straps, which gave 1.50%
and 1.57% on the same layout. In run r17 the worst node of ``VSS`` was the
clock buffer of ``bank[0].done_bank``, and that of ``VDD`` a hold buffer
beside the same macro. Each macro then had one BUFx12 for both clock pins,
side by side with the buffer of the macro that faces it across the channel.
From run r18 on, each macro clock pin has a BUFx12 of its own,
and the buffers of two macros that face each other stand at staggered heights
(the ``wclk`` buffers 2 and 6 um, the ``rclk`` buffers 10 and 14 um below the
macro's ``wclk`` pin).

That left ``VSS`` at 1.71% against the aim of 1.6%. Its worst nodes lay in
the south-west corner, 50 um from the nearest ``VSS`` bump, and the map
falls off with the distance from the bumps of each rail, so most of the drop
is lateral, in the M8 and M9 mesh. The grid ideas were then tried on run
r18's routed database with ``make ir-try``, which rebuilds only its supply
grid from ``flow/pdn.tcl`` with the changes named and runs the sign-off's ir
check on it (``runs/r21/ir_try.txt``):

==========================================  =========  =========
grid on r18's routed database               VDD        VSS
==========================================  =========  =========
as built (M8 and M9 1.6 um at 10 um a net)  1.59%      1.71%
M7 pairs added in the channels and edges    1.32%      1.46%
M8 and M9 2.0 um at 6 um a net              1.26%      1.19%
M8 and M9 1.5 um at 5 um a net (kept)       1.28%      1.22%
kept mesh and the channel M7 pairs          1.01%      0.95%
==========================================  =========  =========

The denser top mesh is kept: it meets the aim on both rails with margin, M8
and M9 carry no signal, and the M7 straps below it are unchanged, so
placement and routing see the same tracks. The straps stay 1.5 um wide,
under the 1.805 um at which the kit asks for two cuts a via, and 1.0 um
apart as wide M8 and M9 must be. The channel M7 pairs would take M7 tracks in
the channels, which the plan keeps for the buses between the logic and the
macros, and the aim is met without them, so they were not added. The new grid gives each bump four straps of its net, 40 feed points a
bump.

Static drop
-----------

The analysis is static, so the drop is linear in the current. The drop at
1.25 times the power-virus power is 1.25 times the drop at the virus, and the
requirement of 3% at 1.25 times the virus is the sign-off's limit of 2.4% at
the virus. The millivolts are taken from the percentages at 0.7 V.

======  ==============  ===============  ========================================
rail    at the virus    at 1.25 times    worst node (run r21)
======  ==============  ===============  ========================================
VDD     1.28%, 9.0 mV   1.60%, 11.2 mV   ``_535_`` beside ``bank[0].done_bank``
VSS     1.22%, 8.6 mV   1.53%, 10.7 mV   ``bank[0].done_bank/hold7329`` beside
                                         the same macro
limit   2.4%, 16.8 mV   3%, 21.0 mV
======  ==============  ===============  ========================================

Run r18, with the old mesh, had 1.59% and 1.71%, its worst ``VSS`` node at
a leaf clock buffer in the south-west corner. Both rails now meet the aim of
1.6%. The worst nodes of both now lie at (110, 23) um, in the channel west of
``bank[0].done_bank``, where there is no M7 and the current reaches M6 from the
M7 columns over the macros. The channel M7 pairs of ``make ir-try`` would
take about 0.27 points off both rails there.
The drop is counted from the M9 feed points, so the drop of the bumps and the
package above them is not included.

The macro estimates are full-rate figures of the 0.9 GHz part, and the
sign-off charges them as they stand. For the 1.0 GHz grade, ``make
ir-scaled`` gives the project's own estimate with them scaled by 1.111
(14.22 mW in all). On release 1.1's routed database, with its cells at their
1.111 ns power, that estimate is VDD 1.11% and VSS 1.22% at the virus (run
r28), and the worst via of the macro row carries 63.4 uA a cut on V4 against
57.9 uA at scale 1. The kit gives no current-density limit for the vias.

Hot spots
---------

The specification defines a hot spot as a 10 x 10 um window of the map whose
worst node drops at least 1.2% and 0.15 points more than the mean of its eight
neighbours. ``make ir-hotspots`` lists them with their cells and the likely
cause. Run r18 had 9 on ``VDD`` and 13 on ``VSS``, all in the macro row
between y = 10 and 40 um (``runs/r18/ir_hotspots.txt``), the worst ``VSS``
ones in the south-west corner, 49 um from a ``VSS`` feed point. With the
denser top mesh, run r21 has 2 on ``VDD`` and 3 on ``VSS``
(``runs/r21/ir_hotspots.txt``):

======  ==================  ======  ============================================
rail    window (um)         drop    cells and likely cause
======  ==================  ======  ============================================
VDD     110-120, 20-30      1.28%   ``bank[0].done_bank`` read logic, 0.39 mW,
                                    2.6 times the mean window, no M3 or M4
                                    under the channel
VDD     100-110, 20-30      1.27%   ``clkbuf_macro_bank_0_done_bank_wclk`` and a
                                    fanout-92 buffer, no M7 in the channel
VSS     110-120, 20-30      1.23%   the same cells as the first, 37 um from a
                                    ``VSS`` feed point
VSS     100-110, 20-30      1.22%   the same cells as the second
VSS     30-40, 10-20        1.21%   ``payload_high`` and a leaf clock buffer,
                                    0.5 mW, 3.3 times the mean window
======  ==================  ======  ============================================

All five lie below the aim of 1.6%, so no further strap was added. The
channel M7 pairs that ``make ir-try`` tried would reach the two windows west
of the macro (100-110 um), which have no V6 or V7 cut.

Maps
----

``make ir-map`` draws the sign-off's node voltages of both rails, ``VDD`` on
the left and ``VSS`` on the right, blue for no drop and red for 2.4% at the
virus, with the feed points in white. The macros have no nodes in the
sign-off's grid model and show grey.

The sign-off's ir check cannot judge a placed design, because its power needs
routed parasitics. ``make ir-placed`` therefore gives an estimate for the
placed database. It charges each placed instance the power that the
sign-off gave it in the routed workload run and each macro its estimate,
solves the placed grid with OpenROAD's PSM from the same feed points, with
the sheet and via resistance of the platform's RC table (M8 and M9 at M7's
figure), and draws the same map. Cells added after placement (the clock tree,
hold buffers and filler) draw nothing, so run r21's placed map carries
23.56 of the 29.24 mW and reads 1.05% on ``VDD`` and 1.15% on ``VSS``
(``runs/r21/ir_placed.txt``). With the old mesh, run r18's placed database gave
1.32% and 1.46% in the same way. The estimate shows where the placement puts
the drop, not a bound on it.

=============================  =============================================
map                            layout
=============================  =============================================
``runs/vrob_ir.png``           routed design of run r21, at the power virus
``runs/vrob_placed_ir.png``    placed design of run r21, estimate
``runs/r18/vrob_ir.png``       routed design of run r18, old mesh
``runs/r15-ir-map-r14.png``    routed design of run r14, old outline
=============================  =============================================
