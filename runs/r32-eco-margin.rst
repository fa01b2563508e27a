r32-eco-margin: why the routed ECO's setup margin did not hold
================================================================

Run r27 (trial C4, 1.000 ns) left detailed route at -22.9 ps. Its routed ECO
repaired setup to 0.0 ps and read -6.1 ps after the reroute. A copy with the
setup repair at +15 ps read +15.1 ps before the reroute and -29.3 ps after it.
This run finds where both losses come from, on r27's own databases (the
routed database before the ECO, both ECOs' results and the global-route
database ``5_1_grt.odb``), timed at SS with the flow's libraries, SDC and
SPEF. It then tests a changed ``flow/eco.tcl`` on a copy of r27's routed
database at 2 threads.

Cause
-----

The ECO repairs on the extracted SPEF and never estimates parasitics, so the
repair times every net whose connections it changes with no wire at all. Its
log says so at each repair::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

The ASAP7 Liberty has no wire-load tables. After the repair, ``report_net``
gives 0.00 fF of wire on every new net (buffer and clone outputs), on every
net that a buffer or clone splits, and on the input nets of the clone.
Repeating the ECO's repair steps on its input gives the same +15.1 ps, so
these are the parasitics that the margin was built on. On the nets of
resized cells the SPEF stays in place, with only the pin capacitance changed.

Pin swaps add a second error. A swap keeps the cell's master, and the ECO
picks the nets to reroute by comparing masters, so the nets of swapped pins
keep wires that end on the other pin (seven nets at margin 0, 13 at
margin 15). The repair times the swapped pin with no wire. The detailed
router then repairs the opens and shorts with new wire. The ECO also
rerouted every net of a cell that the repair had only moved from LVT to
SLVT, although the twins share their LEF, and on the margin-15 copy that
rerouted ``coalesce/net5831`` for one of its loads.

Worst paths after the margin-15 reroute
---------------------------------------

After the reroute 139 endpoints fail against 9 at margin 0, and 854 of the
endpoints under 60 ps read more than 1 ps worse. The worst families are these
(slack in ps at SS; the first three columns are the same pins in each
database):

=========================================================  ==========  ==========  =========  ========
path (start to end)                                        before ECO  ECO's view  rerouted   margin 0
=========================================================  ==========  ==========  =========  ========
``commit/head_point[1]`` to ``window/row[3].loaded``       +8.4        +19.7       -29.3      -6.1
``commit/head_point[1]`` to ``window/row[0].loaded``       +10.0       +21.3       -27.8      -4.6
``commit/head_point[1]`` to ``commit/head[0]``             +24.6       +66.3       -15.1      +6.7
``coalesce/stage_fault_entry[0]`` to
``alloc/status[35].lowest[0]``                             -8.7        +18.1       -16.5      +6.1
``coalesce/stage_fault_entry[0]`` to
``alloc/status[32].lowest[5]``                             -11.8       +17.3       -16.0      +3.2
=========================================================  ==========  ==========  =========  ========

The margin-0 column is the worst path to the same endpoint after that ECO,
which starts at ``commit/head_point[3]`` and ``coalesce/stage_fault_entry[1]``.
Every one of the 20 worst paths crosses nets that the ECO changed. The loss
on the first family is on four nets:

==========================  ================================  =============  =============  =============
net                         change                            before ECO     ECO's view     rerouted
==========================  ================================  =============  =============  =============
``commit/_2628_``           gains the input of the clone      2.1 um,        0 fF wire,     11.6 um,
                            ``clone10588``                    36.4 ps        36.6 ps        51.3 ps
``commit/_2697_``           pin swap at ``commit/_6288_``,    13.7 um,       0 fF wire,     13.7 um,
                            not rerouted                      49.7 ps        43.2 ps        56.5 ps
``commit/net6164``          pin swap at ``commit/_3748_``,    77.9 um,       15.9 ps wire   79.8 um,
                            not rerouted                      16.9 ps wire                  21.8 ps wire
``commit/_3422_``           load ``place5762`` resized         46.9 ps       46.5 ps        51.5 ps
==========================  ================================  =============  =============  =============

The delays are the driver's cell delay unless marked as wire. On the
coalescer family the repair swapped the inputs of ``coalesce/_7598_`` and
made it SLVT, so the repair saw the late input arrive with a 36 ps slew.
After the reroute it arrives from ``coalesce/net5831`` with 221 ps (197 ps
before the ECO), and the cell takes 69.4 ps against the repair's 41.5 ps.
The 15 nets that the repair saw with no wire carry 40.3 fF over 217.5 um
after the reroute (0.185 fF/um), and the ECO's estimate for them was 0 fF,
so it was optimistic by the whole wire of each changed net, not by a share
of it.

Global route against detailed route in r27's main flow
------------------------------------------------------

``5_1_grt.odb`` timed with ``estimate_parasitics -global_routing`` reads
+0.1 ps, as the flow did, and the extracted ``6_final.spef`` reads -22.9 ps.
Over the 20 worst paths after detailed route the loss sits on a few long
buffered nets. The estimate has their capacitance within 5%, but the wire
delay to the critical sink grows by 1.2 to 1.45 times:

==========================  =========  ====================  ==================  ==================
net                         driver     cap, GRT / SPEF       wire delay, GRT     detailed route
==========================  =========  ====================  ==================  ==================
``coalesce/net5831``        BUFx24     76.4 / 74.6 fF         44.8 ps             65.0 ps
``commit/_3422_``           INVx8      54.5 / 56.7 fF         47.3 ps             67.3 ps
``alloc/net4675``           BUFx10     27.5 / 28.7 fF         20.3 ps             27.8 ps
``alloc/net4669``           BUFx24     45.8 / 46.9 fF         29.1 ps             35.3 ps
``commit/_1457_``           AOI211x1   5.8 / 7.8 fF           45.9 ps (cell)      57.2 ps (cell)
==========================  =========  ====================  ==================  ==================

The detailed routes of these nets are 6 to 21% longer than their guides
(``coalesce/net5831`` 77.7 um against 64.4 um of M2 and M3 guides, with
7.5 um on M4 that the guides do not have) and carry many vias (295 on
``coalesce/net5831``, about 5.2 of its 7.5 kohm). The per-layer values of
the platform's ``setRC.tcl`` are not the cause. A least-squares fit of the
extracted capacitance and resistance of 54,549 signal nets against their
routed length per layer and their vias gives the following:

=====  ============  ==============  ==============  ==============
layer  wire (um)     C fF/um (fit)   C fF/um (est.)  R ohm/um, fit
                                                     / estimate
=====  ============  ==============  ==============  ==============
M2     74,994        0.195           0.185           29.7 / 46.2
M3     118,575       0.150           0.154           31.3 / 36.3
M4     86,117        0.206           0.189           18.0 / 20.3
M5     17,254        0.132           0.172           19.0 / 19.3
M6     22,050        0.189           0.176           11.9 / 11.9
=====  ============  ==============  ==============  ==============

The vias fit at 17.6 to 17.8 ohm (V1 to V3), 12.2 ohm (V4, V5) and 8.7 ohm
(V6), against the platform's 17.2, 11.8 and 8.2 ohm. So the 23 ps is lost to
detours and via stacks on high-fanout nets, which the global route's guides
do not show, and not to the estimate's RC per micron.

Fix
---

``flow/eco.tcl`` now repairs setup by sizing and Vt swaps only
(``-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal``),
so every net keeps its extracted RC during the repair. It reroutes only the
nets of new cells and of cells whose footprint changed, and leaves a Vt twin
in place with its wires. After the detailed route it extracts the design,
reads the new SPEF at each corner and reports the slack as ``rerouted``, and
it runs one more round of repair and reroute when that slack is negative.
The power recovery then runs on the extracted parasitics. The setup margin
is 15 ps (``VROB_ECO_SETUP_MARGIN``). On the same input, a repair by sizing
alone reached +15.8 ps with 101 cells changed, 74 of them Vt swaps.

Test
----

The changed ECO was run on a copy of r27's routed database (the same input
as both ECOs above) with ORFS's ``run`` target, as ``make eco`` runs it, at
2 threads, from 02:31. Its log reads::

    repaired 1           slow  setup WNS    15.4 ps TNS        0.0 ps, hold WNS     7.6 ps TNS       0.0 ps
    rerouted 1           slow  setup WNS    14.5 ps TNS        0.0 ps, hold WNS     7.6 ps TNS       0.0 ps
    rerouted 1           fast  setup WNS   170.2 ps TNS        0.0 ps, hold WNS     5.2 ps TNS       0.0 ps

So the margin held within 0.9 ps, and no second round ran.

=============================================  ==============  ==============  ==============
figure, same input                             ECO, margin 0   ECO, margin 15  changed ECO
=============================================  ==============  ==============  ==============
setup at SS, the repair's reading              0.0 ps          +15.1 ps        +15.4 ps
setup at SS after the reroute, extracted       -6.1 ps         -29.3 ps        +14.5 ps
TNS at SS after the reroute                    -21.9 ps        -862.7 ps       0.0 ps
hold at SS / FF after the reroute              \-              \-              +7.6 / +5.2 ps
cells added, resized by the repairs            9, 4            10, 21          9, 101
nets rerouted by the script                    28              81              67
violations after the first routing pass        252             731             1,337
wire after the reroute                         363,873 um      363,926 um      363,861 um
=============================================  ==============  ==============  ==============

The 101 resized cells are 24 upsized and 77 moved from LVT to SLVT. The first
two columns come from the ECOs' own logs and the final reports after them,
which extract the same way. The changed ECO's figure after the reroute is its
own extraction (OpenRCX with the platform's rules, as in ORFS's final
report). The detailed route took 64 min at 2 threads, with three passes
after the first and no violation left. It started from more violations than
the other two. The Vt-swapped cells were left with their wires, but the
power recovery's notes record that ending an incremental global route after
Vt swaps loses the swapped cells' wires, and the repair's swaps happen inside
that window, so their nets were probably routed again as well. This was not
checked net by net.

The power recovery then ran on the extracted parasitics. It took SLVT from
12.1% to 2.2% of the cells and undid 21 swaps to keep setup at SS at
+13.7 ps, with hold +7.6 / +5.2 ps at SS / FF (``power recovered`` in the
ECO's log). The whole ECO took 98 minutes at 2 threads.

What was not run
----------------

ORFS's final report and GDS steps were not run after the test ECO, and the
sign-off was not run. The ECO's check after the reroute was not seen to fail
on a bad input, since the test's slack stayed positive and no second session
could run beside the test. The second round of the changed ECO did not run on
this input, so a second detailed route in one session is untested. The
placement-estimate and global-route-estimate alternatives for the repair
were not tried, because ``estimate_parasitics`` followed by ``read_spef``
stops the repair with ``EST-0104 inconsistent parasitics state``.
