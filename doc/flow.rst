VROB physical flow
==================

The VROB is built with OpenROAD-flow-scripts (ORFS) and the ASAP7 platform,
driven by ``flow/config.mk`` and a set of the project's own Tcl hooks. The flow
takes the RTL in ``rtl/*.v`` through synthesis, floorplan, power grid, scan
insertion, placement, clock tree, routing and GDS at the real clock of
1.000 ns. The
register-file macros come from the platform's LEF and Liberty; the models in
``rtl/macros`` are for simulation only. All outputs go under ``build/flow``.

Stages and hooks
----------------

Every stage is a stock ORFS step. The project's scripts enter as hooks, in this
order.

==================  =========================  ==============================  ============================================
stage               ORFS step                  hook variable                   project script and job
==================  =========================  ==============================  ============================================
synthesis           ``1_2_yosys``              (settings only)                 hierarchical, slow corner, LVT then SLVT
floorplan           ``2_1_floorplan``          ``FOOTPRINT_TCL``               ``flow/io.tcl`` places every pin
floorplan           ``2_1_floorplan``          ``POST_FLOORPLAN_TCL``          ``flow/scan_swap.tcl`` swaps the flops
macro placement     ``2_2_floorplan_macro``    ``MACRO_PLACEMENT_TCL``         ``flow/floorplan.tcl`` places the macro row
                                                                               and the channel blockages
taps                ``2_3_floorplan_tapcell``  (platform script)               rows cut 2 um around each macro
power grid          ``2_4_floorplan_pdn``      ``PDN_TCL``, ``POST_PDN_TCL``   ``flow/pdn.tcl``, ``flow/bumps.tcl``
global placement    ``3_3_place_gp``           ``POST_GLOBAL_PLACE_TCL``       ``flow/scan_stitch.tcl`` stitches the chains
repair              ``3_4_place_resized``      ``POST_RESIZE_TCL``             ``flow/place_repair.tcl`` repairs setup
detailed placement  ``3_5_place_dp``           ``POST_DETAIL_PLACE_TCL``       ``flow/place_report.tcl`` reports timing
clock tree          ``4_1_cts``                ``PRE_CTS_TCL``                 ``flow/cts_setup.tcl`` sets the clock wires
                                                                               and takes the macros off the tree
clock tree          ``4_1_cts``                ``POST_CTS_TCL``                ``flow/cts_repair.tcl`` hangs the macros,
                                                                               rereads the SDC, repairs, buffers
                                                                               ``scan_en``
global route        ``5_1_grt``                ``PRE_GLOBAL_ROUTE_TCL``        ``flow/route_setup.tcl`` sets layers and
                                                                               their capacity
global route        ``5_1_grt``                ``POST_GLOBAL_ROUTE_TCL``       ``flow/route_report.tcl`` reports timing
final report        ``6_report``               ``PRE_FINAL_REPORT_TCL``        ``flow/final_setup.tcl`` gives M8 and M9 a
                                                                               resistance
final report        ``6_report``               ``POST_FINAL_REPORT_TCL``       ``flow/final_report.tcl`` reports timing
                                                                               per corner
==================  =========================  ==============================  ============================================

Note that ORFS sources a hook inside a procedure, so the scripts keep what
they share in their own namespaces (``::vrob_io``, ``::vrob_floorplan``,
``::vrob_scan``).

Synthesis
---------

Synthesis is hierarchical (``SYNTH_HIERARCHICAL = 1`` with
``SYNTH_MINIMUM_KEEP_SIZE = 0``), so that every cell keeps its unit's name and
timing reports can name the units a path crosses. It maps at the slow corner
(``CORNER = WC``), because the platform's default corner is the fast one. LVT
is named first, so flops and clock buffers are LVT, and SLVT is allowed where
ABC needs it. The adder map is left empty and ``SYNTH_ARGS = -noabc``, so
that ABC maps the arithmetic for speed instead of taking the stock full and
half adders. No other synthesis setting has been compared on this design.
``DFFHQx4`` must not be used because it has no scan twin. The platform sets
``DONT_USE_CELLS`` itself, so ``mk/flow.mk`` passes the whole list on make's
command line.

``make synth`` also runs ``flow/cell_count.py``, which counts cells, flops and
area for each module of the hierarchical netlist and derives the core size for
the target utilization. Its table is in
``build/flow/reports/asap7/vrob/base/cell_count.txt``.

Floorplan
---------

Core size
~~~~~~~~~

The outline is a rectangle of about 2:1 at 54% utilization, where utilization
is the area of the standard cells (no fill, decap or taps) plus the macros,
over the core area. The outline is frozen with the RTL. It is derived from the
routed area of run r14, because the clock tree, hold repair and tie cells add
about 15% to the cell area of the scan netlist:

=====================================  ============
item                                   area (um2)
=====================================  ============
standard cells, routed (r14)           7,765
macros (4 x 234.08 + 4 x 280.90)       2,060
total                                  9,825
core at 54%                            18,194
=====================================  ============

A 2:1 core of that area in whole sites (0.054 um) and an even number of rows
(0.27 um) is 3533 sites by 354 rows, 190.782 x 95.58 um or 18,235 um2. The
core lies 2.16 um inside the die on every side, which is a whole number of
rows and puts the macros' M4 pins on the M4 tracks (2.16 um is 45 tracks of
0.048 um), so the die is 195.102 x 99.9 um, or 19,491 um2. ``flow/config.mk``
holds these numbers in ``DIE_AREA`` and ``CORE_AREA``.

Before the freeze the core followed each synthesis: the cell area of the
netlist, plus the scan swap (each ``DFFHQNx1`` of 0.2916 um2 becomes an
``SDFHx1`` of 0.3645 um2), plus the macros, divided by 0.54. That gave
181.548 x 90.72 um at window depth 4, and the routed design then stood at 59.7%
(r14). ``cell_count.py`` still prints the synthesis figures for each run.

Macro row
~~~~~~~~~

``flow/floorplan.tcl`` finds the macros by master name and orders them by
instance name: from west to east ``payload_low``, ``payload_high``,
``old_tags`` and ``fault_records`` (128x64) under the rename half, then the
done and fault banks of entry parity 0 and 1 (64x64) under the lane half. The
macros stand in one row with their south edges on the core's south edge. Each
pair is placed back to back, the west macro R0 with its pins on its west edge
and the east macro MY with its pins on its east edge, so that every pin faces a
channel of logic.

The channels at the two ends of the row are 17 um wide. Taps are not placed in
rows shorter than 14 um, and the rows stop 2 um short of each macro
(``MACRO_ROWS_HALO_X``), so 17 um leaves rows of 15 um. The three channels
between pairs share the rest of the width equally, which is 26.89 um on the
181.548 um core. A channel between pairs serves two macros, about 420 nets, and
also holds the hold buffers that the macros' inputs will need (about five for
each of the 146 inputs of a macro, some 130 um2 for a channel). A soft
placement blockage covers each channel from 12 um below the top of its macros
to 2 um above them, so that the placer leaves the channel mouth free for the
wires that leave it.

Pins
~~~~

``flow/io.tcl`` places every pin on M5 by query, in the order of the Pin order
section of *VROB interface*. It expands each bus from the design's own ports,
low bit first, and stops with an error if a named bus has no port or if a port
is left without a place. The rename pins (220) share the west 40% of the north
edge evenly, and each lane's 36 pins share one eighth of the rest. The narrow
interfaces stand on the south edge west of the centre, ``core_clk`` at the
centre (on the nearest track), and the test pins 0.5 um apart east of it. Every pin is snapped to
the M5 track grid.

Power grid
----------

``flow/pdn.tcl`` builds the grid below. Signals use M1 to M7 only
(``MAX_ROUTING_LAYER = M7``), and M8 and M9 carry only power.

=======  =============  ============  ==========  ========================================
layer    width (um)     pitch (um)    direction   where
=======  =============  ============  ==========  ========================================
M1, M2   0.018          0.54          rails       every row
M5       0.12           5.4           vertical    whole core
M5       0.12           1.92          vertical    over each macro, on its M4 rails
M6       0.288          5.4           horizontal  whole core
M7       0.544          pair pitch    vertical    two pairs of straps over each macro pair
M8       1.5            5.0           horizontal  whole core
M9       1.5            5.0           vertical    whole core, block pins
=======  =============  ============  ==========  ========================================

M7 straps stand only in the columns over the macro pairs, because the buses
between the logic and the macros run down the channels between the pairs. The
pairs are evenly spaced, so one pitch places the straps over all four. The V6
cuts between M6 and M7 are set 78 nm apart and the V8 cuts between M8 and M9
114 nm apart with ``-cut_pitch``, since the stock via arrays break the
deck's spacing there.

Bumps and IR sources
~~~~~~~~~~~~~~~~~~~~

``flow/bumps.tcl`` runs after the grid. It reads the die box and lays out the
bump lattice at a 50 um pitch, VDD and VSS in a checkerboard, centred on the
die with every 20 um pad inside it. The frozen die of 195.102 x 99.9 um holds
4 x 2 bumps, the first centre at (22.551, 24.95) um. Each bump feeds the four
M9 straps of its own net under the pad, at points 2 um apart along each
strap's centre line, 40 points a bump. The first runs fed each bump only
where its M9 straps cross its M8 straps, four points a bump, which put the
whole current through four spots of the thin M9 and overstated the drop. The
script writes the points as ``sources.VDD`` and ``sources.VSS`` lines to
``build/flow/reports/asap7/vrob/base/bump_sources.toml``. They are copied into
the ``[power]`` table of ``signoff/vrob.toml``, and ``make check-bumps`` fails
when the two differ, for example after a change of outline or of the M9
straps.

The IR analysis is the sign-off's. The platform's register-file Liberty
carries placeholder power (about 4.9 mW of clock-pin energy and 0.13 mW of
leakage for each macro), which the specification replaces by its estimates of
1.2 and 2.0 mW a macro. ``make macro-libs`` therefore writes a copy of each
macro's Liberty without its ``internal_power`` groups and cell leakage to
``build/macros`` with ``scripts/macro_liberty.py``, and the sign-off
configuration names these copies. Their timing tables are the platform's.
``make ir-map`` draws the sign-off's node voltages of both rails as
``build/signoff/vrob_ir.png``, blue for no drop and red for the 2.4% limit,
with the feed points in white.

Constraints
-----------

There are two modes, each in its own SDC file and arranged by clock and
interface. ``flow/vrob_func.sdc`` is also the flow's own SDC.

==================  ========================  ========================
item                ``func``                  ``shift``
==================  ========================  ========================
``core_clk``        1000 ps                   10000 ps
``ring_clk``        5000 ps                   10000 ps
``scan_en``         held at 0                 tester input, 3000 ps
uncertainty         30 ps setup, 8 ps hold    30 ps setup, 8 ps hold
cell and net OCV    5% early and late         5% early and late
macro derate        10% early and late        10% early and late
input drivers       ``BUFx4_ASAP7_75t_L``     ``BUFx4_ASAP7_75t_L``
output loads        5 fF                      5 fF
==================  ========================  ========================

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``, which is the bare clock before the tree is built).

====================================  =========  =========  ===============
ports                                 clock      ``func``   ``shift``
====================================  =========  =========  ===============
``dispatch_*`` in and out             core_clk   500 ps     3000 ps
``lane_*`` in and out                 core_clk   610 ps     3000 ps
``commit_*``, ``release_*``           core_clk   450 ps     3000 ps
``store_ack_valid``                   core_clk   550 ps     3000 ps
``scalar_*`` in and out               core_clk   550 ps     3000 ps
``scan_in``, ``scan_out`` 0 to 6      core_clk   610 ps     3000 ps
``scan_en``                           both       610 ps     3000 ps
``core_rst_n``                        core_clk   610 ps     3000 ps
``ring_*`` in and out                 ring_clk   2000 ps    3000 ps
``scan_in[7]``, ``scan_out[7]``       ring_clk   610 ps     3000 ps
``ring_rst_n``                        ring_clk   610 ps     3000 ps
====================================  =========  =========  ===============

Every minimum delay is 0. The exceptions are the same in both modes, and each
has its reason written above it:

* The reset pins are asynchronous and feed only their synchronizers. They are
  bounded to 1000 ps with ``set_max_delay -ignore_clock_latency``, and their
  hold checks are dropped.
* The request and ring-reset levels into the core synchronizers, and the
  acknowledge and core-reset levels into the ring synchronizers, are bounded
  to 1000 ps without clock latency, with no hold check.
* The held request fields (``ring/port/request_*``) and response fields
  (``ring/regs/response_*``) are bounded the same way, because they are read
  only under the synchronized handshake.

The exceptions name the synchronizers' first stages (register ``first`` of
``vrob_sync``) and the held registers by instance path, so an uncovered
crossing stays timed as a path between the two clocks and shows up.

Scan
----

``flow/scan_swap.tcl`` runs after the floorplan's timing repair. It replaces
each ``DFFHQNx1``, ``x2`` or ``x3`` by the ``SDFH`` of the same drive and Vt,
keeps the instance name and the connections, and ties SE to ``scan_en``. Any
other flop type stops the flow, since no other has a scan twin here.
OpenROAD cannot swap masters whose pins differ, so each flop is rebuilt, and
the script then reads the constraints again, because destroying the old
instances emptied the exceptions that named them. SDFH has only QN, so the chains
invert; no flop has an asynchronous reset.

``flow/scan_stitch.tcl`` runs after global placement. It traces each flop's
clock pin back through clock gates and buffers to its port, and builds eight
chains:

* chains 0 to 6 on ``core_clk``, each an equal share of the core flops in a
  vertical stripe of the die, west to east;
* chain 7 on ``ring_clk``, all ring-domain flops.

Within a stripe the chain runs up the west half and down the east half in
serpentines of 2 um bands, so both ends lie near the south edge and the test
pins. A chain never ends on a synchronizer's first stage: such a flop is moved
ahead of the last flop. ``scan_in[i]`` feeds the first SI, each QN feeds the
next SI, and a ``BUFx2`` drives ``scan_out[i]`` from the last QN, in place of
the constant that the RTL puts there. The chain lengths are written to
``scan_chains.txt`` in the reports folder.

This first order ignores the clock tree, which does not exist yet, so
consecutive flops of a chain often sat on different leaf buffers, and their
hops needed hold buffers (4,730 at the tree in r16). Once the tree is built,
``flow/scan_restitch.tcl`` orders each chain again along it. It groups the
chain's flops by the leaf net of their clock pin and visits the leaves in a
greedy tour whose cost is the distance plus 2 um for each picosecond by which
the next leaf is clocked later, so that a hop rarely goes from an early leaf to
a late one. The clock arrival is the early one at the fast corner, where hold
is tightest, and the cost also counts the derates on the part of the tree
below the net that the two leaves share (``VROB_RESTITCH_TREE=1``), so a hop
to a leaf that branches off high in the tree costs more than a hop to a
sibling. On the release placement this took the scan-hop hold buffers from
973 to 565 for 3.7% more stitching. Within a leaf the flops follow nearest
first. The chain keeps its
flops, its clock and its ends, and still never ends on a synchronizer's first
stage. The ``scan_out`` buffer is moved beside the new last flop, and the
report lists for each chain the leaves, the leaf changes and the stitched
length.

Placement
---------

Global placement is timing and routability driven at a target density of
0.65. The chains are stitched after it. ``flow/place_repair.tcl`` first
builds the ``scan_en`` buffer tree: it lifts the case analysis that holds
``scan_en`` at 0, runs ``repair_design`` so that the 8,779 SE pins get their
buffers with the placed design, restores the constant and prints the tree's
size (340 buffers in a trial on r17's placement). It then repairs setup to a margin of
``VROB_PLACE_SETUP_MARGIN`` (90 ps) with ideal clocks, and detailed placement then legalizes the
result. The margin stands for what the tree and the global routes take from the worst paths at
1.000 ns: in run r26 it took one placement from +23.5 to +92.0 ps for three more cells and no more
SLVT, and from -55.8 to -18.0 ps before the global-route repair. ``flow/place_report.tcl`` writes ``placed_timing.txt``: worst setup
and hold slack with ideal clocks, cell count and area, utilization, the SLVT
share, and the path families within 50 ps of failing, each with its start and end
registers (bit indices folded) and the units it passes through. The full worst
paths are in ``placed_paths.txt``.

Clock tree
----------

The tree is built by ORFS's ``clock_tree_synthesis`` from BUFx12 (LVT) only,
with the tree builder's sink clustering. The tree builder applies no
non-default rule (``-apply_ndr none``), because repair after the tree stopped
on such nets (ODB-0445). Once every repair of the tree step is done,
``flow/clock_ndr.tcl`` puts a rule of its own (``vrob_clock_trunk``, double
spacing on M4 to M7 and the default elsewhere) on the trunk, that is every
clock net that drives no register or macro clock pin, clock gates included.
Global route already keeps the trunk on M4 to M7 (``MIN_CLK_ROUTING_LAYER``),
apart from one-gcell stubs at the buffer pins, which keep the default
spacing. The leaf nets keep the default rule, since they are short and many.
The rule is off by default (``VROB_CLOCK_NDR=1`` turns it on).

Run r18's rule, ``-spacing {*2}``, doubled every layer, the Pad layer too,
whose 4 um spacing then sized every routing worker's surroundings: the
router's memory about doubled and most of its time went into the spacing cost
set-up of each worker (a profile of the stalled run), so its first pass
stalled at 30% with 6,042 violations. The rule now names each layer and
checks itself layer by layer. With it, from the release placement, global
route had no overflow, but the first pass of detailed routing took 4.3 h of
CPU against 1.9 h without and ended with 24,881 violations against 21,837,
the extra ones nearly all on M4 and its vias (M4 spacing 1,053 against 165,
M4 shorts 546 against 189), and the second pass ran about four times slower.
The trial was stopped there, past the flow's time budget, so no routed
database with the rule exists. The trunk is therefore routed at default
spacing, which is a known weakness. Keeping the trunk off M4, its busiest
layer (``MIN_CLK_ROUTING_LAYER = M5`` with the rule on M5 to M7), was not
tried. The platform estimates clock wires at 51 ohm/um, while M5, where
the tree is routed, has 19 ohm/um, so ``flow/cts_setup.tcl`` sets ``set_wire_rc
-clock -layer M5`` before the tree is built. The tree builder puts the clock
gates (``ICGx1``) on a tree of their own, builds one below each gate, and
inserts delay buffers at the root of the register tree to balance the two.

Useful skew
~~~~~~~~~~~

The balance between gated and free branches is coarse, so some registers
capture well before the registers that launch into them. Timed at 1.000 ns,
release 1.1's coalescer stage flops are clocked about 72 ps before the lane
buffer flops that feed them (run r25). With ``VROB_USEFUL_SKEW=1``,
``flow/useful_skew.tcl`` delays such branches once the tree is built and the
SDC is read again, before the scan restitch and the repair. Every clock gate
and every leaf buffer of the core tree is a branch. At SS the script reads the
worst setup slack of the paths that end at the branch's registers, and at a
gate's own enable, and of the paths that start at them. A branch gets one
``BUFx2`` (about 25 ps at SS) in front of its gate's ``CLK`` pin or its leaf
buffer's input when its capture slack is below 30 ps, its launch slack is more
than two buffers above that, and the launch paths keep 30 ps after the delay.
This runs for up to three rounds, with the timing read again after each.

A branch that clocks a macro or a register on a port path is never delayed,
because the sign-off holds every port register within 5% of the period of the
mean clock arrival. The delays still move the mean later, and the input
budgets count from it, so a round stops picking once the mean late arrival at
SS has moved by 10 ps in all, or once a port register would be more than 40 ps
from it. Each round writes the branches delayed, setup at SS, hold at FF, the
mean arrival and the ten largest gains to ``cts_timing.txt``. Hold is repaired
later in the same step.

The step is off, because its gain did not survive global route on the
1.0 GHz RTL (run r30). On release 1.1's tree timed at 1.000 ns it took TNS
from -15.0 to -1.4 ns with 110 buffers. On the tree of the new RTL it raised
setup after the tree's repair from +10.7 to +24.3 ps, but at global route
the worst endpoint was 3.5 ps worse and more paths lay within 30 ps of
failing (26 against 10), and on run r26's trial C4 it found one branch and
lost 2.2 ps.

Macros
~~~~~~

Each register file has two clock pins (``rclk``, ``wclk``) of 25 fF each. The
tree builder would put them on a macro tree of their own, clocked apart from
the flops, so ``cts_setup.tcl`` disconnects them before the tree is built.
``flow/cts_repair.tcl`` then finds the nearest ungated leaf buffer of the
register tree for each macro and adds one BUFx12 for each clock pin
(``clkbuf_macro_NAME_wclk`` and ``_rclk``) in the channel below the macro's
pins. The buffer is driven from the net one level above that leaf buffer's
input net (``VROB_MACRO_CLOCK_LEVELS=1``), so the macro is clocked one tree
level earlier than the flops beside it. Every macro input needs about 50 ps of
hold, which the early clock covers in part. On the release placement this took
the macro-input hold buffers from 396 to 89, while the macro inputs kept about
153 ps of setup at SS and the paths from the macro outputs gained about 60 ps. The two buffers of a macro stand 8 um
apart, and the macros that face each other across a channel have theirs at
staggered heights, because in r17 a single buffer for both pins, side by side
with its neighbour across the channel, made the worst IR drop on both rails. A macro hung directly
on a leaf net would load it like two leaves of flops and arrive about 30 ps
late.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

ORFS's own repair in the tree step is off (``SKIP_CTS_REPAIR_TIMING = 1``),
and ``cts_repair.tcl`` does it instead, in this order:

#. It hangs the macros on the tree and legalizes their buffers.
#. It sets ``::clock_tree_built`` and sources ``flow/vrob_func.sdc`` again, so
   that the port delays count from the mean clock arrival of the built tree.
#. With ``VROB_PORT_CLOCK=1`` only, it moves the registers that capture
   input ports short of hold onto new buffers one tree level up
   (``flow/port_clock.tcl``), in clusters of up to 16 flops within 20 um, and
   leaves a register where its own setup, its leaf's setup or the hold of the
   paths it launches would suffer. On the release placement this moved 185
   registers and saved 121 hold buffers at the tree, but global route then
   added 413 on the input ports against 240 in the release. The comparison
   run without this step did not reach global route, so its gain is unproven
   and the step is off.
#. It restitches the scan chains along the tree (see *Scan*).
#. It repairs setup and hold at both corners (``CORNERS = slow fast``) with
   ``repair_timing``, setup to a margin of ``VROB_TREE_SETUP_MARGIN``
   (25 ps).
#. It lifts the case analysis on ``scan_en``, times it as an input at the mean
   clock arrival with no delay, and runs a second hold repair, which covers
   the shift paths of the gated registers and the ``scan_en`` tree. The setup
   of ``scan_en`` is false meanwhile, because the tester drives it at the
   10 ns shift period, where shift mode times it. The constant is then
   restored.
#. It legalizes the design, puts the trunk rule on the tree, and writes
   ``cts_timing.txt`` to the reports folder, with worst and total slack at
   each corner after every step.

The hold margin (``HOLD_SLACK_MARGIN``) is 5 ps. Most scan hops, from QN to
the next SI over a few um, have 0 to 20 ps of hold slack at the fast corner,
and a margin of 20 ps asked for a buffer on each of them (over 10,000 in all).
Hold is repaired again on the global routes. The register files need 50 ps
of hold on every input at every corner, which their Liberty states. Each is
clocked at the end of its own buffer's net, whose extracted delay moved by more
than 10 ps from the global-route estimate in r14, where three ``old_tags``
inputs missed hold by up to 3.7 ps. ``flow/macro_hold.tcl`` therefore raises
the hold uncertainty at the macros' clock pins from 8 to 23 ps for the hold
repairs after the tree and on the global routes, and takes it off again after
each, so that only the macro inputs get the extra 15 ps.

The tree of r13 and r14, from ``make check-clock-tree`` on the tree's database
with placement parasitics, is shown below. Insertion is from the clock port to
the register and macro clock pins, midway between early and late arrival.

=======  ===================  =======  ==================  ==================
corner   insertion (ps)       skew     macros (ps)         worst slew at a
                                                           clock pin (ps)
=======  ===================  =======  ==================  ==================
typical  186.5 to 234.1       47.5     223.6 to 234.1      38.3
slow     254.5 to 320.1       65.6     305.5 to 320.1      49.7
fast     148.6 to 185.0       36.4     176.7 to 185.0      35.8
=======  ===================  =======  ==================  ==================

``ring_clk`` has 84 flops, 53 ps of insertion and 3 ps of skew at the typical
corner.

Routing
-------

Before global route, ``flow/route_setup.tcl`` gives each load of a tie cell a
tie cell of its own (``repair_tie_fanout``), because the placed design has a
TIELO that drives 128 gate inputs across ``alloc``, whose routed net slewed at
677 ps. ``repair_design`` leaves tie nets alone. Signals are then routed on M2
to M7 and clocks on M4 to M7, with 25% of every layer's capacity held back.
Global route of r14 used 41% of M2, 40% of M3, 26% of M4 and less above, with
no overflow, so the stock adjustment was kept. ORFS repairs the design and the
timing at both corners on the global routes, with a hold margin of 10 ps that
the setup hook sets for this step alone, and a setup margin of
``VROB_ROUTE_SETUP_MARGIN`` (25 ps), which the hook passes to ORFS as
``SETUP_SLACK_MARGIN``. The setup margin stands for what detailed route takes:
trial C4 left global route at +0.1 ps and the extracted routes read -22.9 ps
(run r27). Extraction left the fast corner's hold
on some input port paths about 5 ps below the global-route estimate, and a
margin of 5 ps there gave -2.4 ps on the final layout (r13).
``flow/route_report.tcl`` writes ``grt_timing.txt``. The register files have no
antenna data and ASAP7 has no antenna rules, so antenna repair finds nothing.

Detailed route, filler cells and density fill are ORFS's stock steps. The
router's violations are in ``5_route_drc.rpt`` in the reports folder.

Final database
--------------

The final report step writes ``6_final.odb``, ``6_final.def``, ``6_final.v``
(without physical cells), the SPEF extracted with the platform's rules, and the
GDS, in which the register files stay empty (``GDS_ALLOW_EMPTY = fake.*``),
since the platform has no layout for them. The platform gives M8 and M9 no
resistance, which stops the report's IR analysis (PSM-0021), so
``flow/final_setup.tcl`` sets them to the extraction rules' values (8.4e-3 and
8.9e-3 in the platform's units). The stock report reads the SPEF once, for all
corners, and ``flow/final_report.tcl`` reads it again for each corner and
writes ``final_timing.txt`` and the worst paths (``final_setup_paths.txt``,
``final_hold_paths.txt``).

Routed ECO
----------

``make eco`` is the last stage. It copies ``6_final.odb``, its SDC and SPEF
into the ``eco`` variant (``build/flow/results/asap7/vrob/eco``) and runs
``flow/eco.tcl`` on them:

#. It reads the SPEF at each corner and the functional SDC with the built
   tree, and reports slack.
#. It removes the filler cells and, on the extracted parasitics, repairs slew
   and capacitance with a 5% margin, hold with a margin of 4 ps (the macro
   inputs with their extra 15 ps), and then setup to a margin of
   ``VROB_ECO_SETUP_MARGIN`` (15 ps) by sizing and Vt swaps only. A net that
   the repair creates or splits has no parasitics in this session and is timed
   with no wire, and a pin swap keeps the cell's master, so the reroute list
   misses it. With buffering, cloning and pin swaps, a margin of 15 ps on
   r27's database read +15.1 ps before the reroute and -29.3 ps after it.
   By sizing alone it read +15.4 and +14.5 ps (run r32).
#. It frees ``scan_en`` from its constant, times it as an input at the mean
   clock arrival with no delay, and repairs hold once more with the same
   margin, since shift mode times its paths to the SE pins and the
   functional repair does not see them (run r23 missed that hold by 3.5 ps
   at the fast corner before this step).
#. It locks every cell that is neither new nor resized to another footprint,
   legalizes the rest, and unlocks them again, so that only new and resized
   cells move. A Vt twin keeps its place and its wires.
#. It destroys the wires of every net that touches a new or resized cell,
   routes those nets again (incremental global route, then detailed route).
#. It extracts the design (OpenRCX with the platform's rules), reads the new
   SPEF at each corner and reports setup and hold as ``rerouted``, with the
   counts of slew and capacitance violations. When setup at SS is negative
   there, or a slew or capacitance limit is broken, it repeats the repair and
   the reroute once, and it reports a slack under the margin. The buffers of
   the slew repair drive new nets that are timed with no wire: in run r34 a
   BUFx24 put on a net of 94 loads in the release unit gave them up to
   325 ps at the fast corner once routed, over the Liberty's 320 ps. Since
   ``repair_design`` judges a net with no wire in this session, it found that
   net on the extracted wires and changed nothing. The second round therefore
   first moves the farther half of the loads of each net over its slew limit
   onto a new buffer at their centre (``flow/eco_limits.tcl``), then runs the
   slew, capacitance, hold and setup repairs of the first round.
#. It swaps each logic cell with at least 60 ps of setup slack from SLVT to
   its LVT twin (``flow/eco_power.tcl``), and keeps a swap only when every pin
   it moves keeps 30 ps of setup, 10 ps of hold (the macro inputs their extra
   margin) and every slew, capacitance and fanout limit. Swaps on the worst
   path are undone while setup is below its level before the swaps. The
   guard reads setup by a path search at the slow corner, because OpenSTA's
   incremental worst slack kept a stale entry after the swaps: on r24's input
   it read -439.2 ps, the bare arrival at one scan input whose paths had
   +931.4 ps, and 31 swaps were undone on it. The path search read +24.6 ps
   there and undid none (a run of the power step alone on r24's routed
   database, not a full ECO). The twins
   share their LEF apart from the implant layer, so no wire moves, which is
   why the step runs after the route and outside the incremental global
   route. Clock cells, registers, gates, tie cells and cells on nets from
   input ports are left alone. On r23's routed database it swapped 5,255
   cells (SLVT from 11.3% to 1.7%) and undid 31.
#. It puts the filler cells back.

The detailed route can stop with DRT-1231 on a pin that the existing wires
leave without an access point, even far from every change. On the first clean
build it did so on a scan-enable pin. The script then reads the pin names from
the router's messages, destroys their nets' wires and routes again, up to five
times. That build needed one retry.

The slew repair is there because the first clean build of the frozen outline
left a BUFx10 in the refill queue driving 98 loads at 342 ps at the fast
corner, over the Liberty's 320 ps, which the global-route estimate had kept
under the limit.

ORFS's final report and GDS steps then run in the ``eco`` variant, which holds
the database that the sign-off, the clock-tree check, the floorplan check and
the scan shift read. On r14 the ECO took 15 min at 6 threads: ten hold buffers,
most of it in detailed route, which checks the whole design again and needed
10 GB.

Running the flow
----------------

Run the targets from the project's root. They use ``NUM_CORES`` threads (8 by
default in ``make signoff``, the count at which the committed views were
built, since the flow repeats exactly only at a fixed count) and write under
``build/flow``.

=========================  ==========================================================  ====================
target                     what it does                                                time (r05, r06, r14)
=========================  ==========================================================  ====================
``make synth``             synthesis and the cell count by module                      2.5 min
``make floorplan``         floorplan, scan swap, macros, taps and power grid           1.5 to 3.5 min
``make place``             placement, stitching, repair and the timing report          7.5 min
``make flow-ci``           synthesis to global placement, then ``flow-checks``         6 to 7.5 min
``make flow-checks``       constraint, macro and supply checks on the placed database  30 s
``make check-floorplan``   floorplan and scan targets, by default on the placed        10 s
                           database (``CHECK_FLOORPLAN_ODB`` names another)
``make flow-early``        ``signoff run --early`` on the placed database              1 to 1.5 min
``make flow-image``        the layout picture ``runs/vrob_placed.png``                 under 1 min
``make cts``               clock tree and the repair after it                          5 min
``make route``             global route, detailed route and filler cells               27 to 35 min
``make finish``            final report, SPEF and GDS (``make gds`` is the same)       4 min
``make eco``               the routed ECO, then its final report and GDS               23 to 55 min
``make check-clock-tree``  skew, insertion and slew of the clock trees, both modes     3 min
``make flow-route-image``  the layout picture ``runs/vrob_routed.png``                 under 1 min
``make flow-step``         one ORFS step, named by ``STEP``                            \-
``make flow-clean``        removes the flow's build folders                            \-
``make macro-libs``        the macros' Liberty without placeholder power                \-
``make check-bumps``       the sign-off's IR sources against the built grid
``make views``             hand-off views of the final database into ``build/views``    8 min
``make timing-report``     setup, hold, timed scan flops and worst paths, each mode    12 min
                           and corner in a session of its own
``make scan-capture-sim``  load, one capture and unload of every chain, 4 patterns     7 to 10 min
                           that capture on ``core_clk`` and ``ring_clk`` in turn
``make reports``           hold buffers by class, power by group and unit, the north   5 min
                           band and the IR hot spots of the final database
``make ir-placed``         an IR estimate and map of the placed database with the      1 min
                           routed design's instance power (after ``make signoff``)
``make ir-try``            the sign-off's ir check on a routed database whose grid is  10 min
                           rebuilt as ``IR_TRY_MESH`` and ``IR_TRY_M7_OFFSETS`` give
``make ir-scaled``         the drop of a routed database with the macro estimates      5 min
                           times ``IR_MACRO_SCALE``, and the macro vias' currents
``make timing-families``   setup at ``FAMILY_PERIOD_PS`` on a sign-off folder's        2 min
                           layout and SPEF, grouped into path families by unit
=========================  ==========================================================  ====================

The times are at 8 threads, those of the later stages from r14. Most of the
floorplan's time is ORFS's own timing repair, and it grows with the failing
endpoints. Setup repair after placement took 12 s on r06, where timing was
met, and 11.5 min on r04, where 2,384 endpoints failed. Detailed route takes
about 21 min and global route 5 to 13 min, most of it in hold repair.
``make place`` and ``make floorplan`` run the earlier stages first when their
inputs changed, and so do ``make cts``, ``make route`` and ``make finish``.
Note that a change to the SDC or to any RTL file reruns synthesis, and
``make finish`` then rebuilds the design from synthesis even if only a comment
changed. To rerun one step alone, for example detailed placement, run
``make flow-step STEP=do-3_5_place_dp``, and to finish a routed database
without that check, ``make flow-step STEP="do-finish do-gds"``.

The placed database of the CI flow, which the early sign-off run and the
floorplan check read, is ``build/flow/results/asap7/vrob/base/3_3_place_gp.odb``
(``make -s flow-placed-odb`` prints it). The detailed placement is
``3_place.odb`` in the same folder. The later stages write ``4_cts.odb``,
``5_1_grt.odb``, ``5_route.odb`` and ``6_final.odb`` beside it, and keep them.
To run the later stages in a folder of your own, pass ``FLOW_WORK``, for
example ``make route FLOW_WORK=$PWD/build/flow_cts``.

Checks
------

``make flow-checks`` reads the placed database of global placement in a fresh
session for each mode and fails on any of these:

* a warning or error from OpenSTA while the SDC is read and the design is
  timed, which includes a name that matches nothing;
* in either mode, any warning that ``check_setup`` reports (unconstrained
  endpoints, unclocked registers, missing port delays, loops) or any
  unconstrained endpoint in the timing paths;
* a macro that is unplaced, outside the core or die, off the manufacturing
  grid or overlapping another;
* a supply pin of any instance that is not on its supply net, or a net that
  ``check_power_grid`` finds disconnected.

Shift mode gets the same ``check_setup`` test, and both modes also count the
scan flops whose SI pin has a finite setup and hold slack, which must be all
8,640 (``flow/timed_flops.tcl``). With the earlier shift constraints, which held
``scan_en`` at 1, this check failed on r17's placement: ``check_setup`` found
5,578 unconstrained endpoints and only 2,756 scan flops were timed. The grid
check runs with ``-floorplanning``, since the cells of a global placement are
not yet on the rails; the supply pins are checked one by one instead.

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the same
database and prints one line for each item: outline ratio, utilization within
3 points of 54%, macro count, order, orientation, row, abutment, channel width
and pin side, the row keep-out around each macro, a soft blockage in each
channel, the pin edges and order (as *VROB interface* gives it), the 40% split,
``core_clk`` at the centre, pin layers, the routing layer settings and the
supply-only M8 and M9, every flop a scan flop with SE from ``scan_en``, and the
eight chains traced from ``scan_in[i]`` to ``scan_out[i]`` on one clock each.
It also checks that SLVT cells are at most 32% of the standard cells
(``CHECK_SLVT_MAX_PCT`` sets another bound, which is how the item was seen to
fail). ``make signoff`` runs it on the final database. The
utilization item is judged only there (``CHECK_FINAL=1``): the outline is
sized for the routed area, so the placed database of CI stands at about 48%,
and CI prints that figure without judging it.

Clock tree check
~~~~~~~~~~~~~~~~

``make check-clock-tree`` runs ``scripts/check_clock_tree.tcl`` once for each
mode, with Liberty at the typical, slow and fast corners. It reads
``6_final.odb`` with its SPEF once the final report has written them, and
otherwise ``4_cts.odb`` with placement parasitics (clock wires on M5). You can
name others with ``CLOCK_ODB`` and ``CLOCK_SPEF``. The script traces each
clock from its port through buffers, inverters and clock gates, and prints for
each clock and corner the insertion delay to the register and macro clock pins
(lowest, highest and mean), the skew and the macros' own range, and the worst
slew among buffers, gates, sinks and the tree builder's dummy loads. It fails
on any of these:

* a clock pin whose slew is over the Liberty limit or over a
  ``set_max_transition -clock_path`` of the mode's SDC, at any corner;
* a register or macro clock pin over 60 ps of slew at the typical corner, the
  specification's clock slew limit (``CLOCK_SLEW_LIMIT_PS`` overrides it);
* a clock pin without a slew, or a sink that the functional mode does not
  clock;
* a line of OpenSTA's slew report that it cannot read.

A sink that a mode does not clock fails the check in either mode, and the
script prints for each mode how many of the 8,640 scan flops are timed, which
must be all of them.
