VROB integration
================

The VROB is a hard block of 195.102 x 99.9 um that sits between rename and the
eight vector lanes of one vector core. Rename faces the west 40% of its north
edge and the lane channel the rest. The scalar core, the memory unit's store
acknowledge, the ring control port, the clocks, the resets and the tester
connect on the south edge. The block is flat, with eight register-file macros
in one row along the south edge, full scan and its own power grid up to M9.
What the ports do is specified in *VROB interface*.

Hand-off views
--------------

``make views`` writes the views from the final database of the routed ECO
and its SPEF into ``build/views``. All but the netlist are committed in
``views/``, and the sign-off holds the committed files to the rebuilt ones:

========================  ==========================================================
file                      contents
========================  ==========================================================
``vrob.lef``              abstract, with every occupied layer blocked over the block
``vrob_slow.lib``         timing model at SS, functional mode, propagated clocks
``vrob_typical.lib``      the same at TT
``vrob_fast.lib``         the same at FF
``vrob.v``                gate netlist with scan, without taps, fill and decap
``vrob_func.sdc``         functional constraints, reference pins written out
``vrob_shift.sdc``        scan shift constraints, reference pins written out
``vrob_pins.txt``         every signal pin: direction, layer, centre and edge
``vrob_scan_chains.txt``  the eight chains, flop by flop, with polarity
``vrob_clocks.txt``       insertion delay of each clock at each corner
========================  ==========================================================

``make views`` also writes ``vrob.v``, ``vrob.gds`` and ``vrob.spef`` beside
them. The netlist (9.4 MB), GDS and SPEF are not committed, so you rebuild them
from the release commit with ``make signoff`` and ``make views``. The
register files have no layout in the PDK, so their cells are empty in the
GDS.

Clocks and latency
------------------

``core_clk`` (1.000 ns, or 1.111 ns for the 0.9 GHz part) clocks everything but
the ring half of the ring port, which runs on ``ring_clk`` (5.0 ns),
asynchronous to it. Both run at 10 ns in the shift mode.

The tree is built from BUFx12 (LVT) and routed on M4 to M7. Each macro clock
pin (``rclk`` and ``wclk``) has a BUFx12 of its own beside the macro, fed from
the net one level above the nearest ungated leaf buffer, so the macros are
clocked one tree level earlier than the flops beside them. The tree is routed
at default width and spacing. A double-spacing rule on the trunk
(``VROB_CLOCK_NDR=1``) slowed detailed routing more than twice and was left
off, so the trunk has no shielding or extra spacing against crosstalk.

The latency that you balance against is the insertion delay from the clock
port to the register and macro clock pins. The views of release 2.0 come
from run r34's database (``runs/r34-release.rst``), and give
(``views/vrob_clocks.txt``):

=============  ======  ==============  =========  ===============
clock          corner  insertion (ps)  mean (ps)  skew (ps)
=============  ======  ==============  =========  ===============
``core_clk``   SS      242.7 to 307.5  277.7      64.8
``core_clk``   TT      178.8 to 230.8  205.3      52.0
``core_clk``   FF      142.7 to 188.2  164.4      45.5
``ring_clk``   SS      67.8 to 73.9    70.8       6.1
``ring_clk``   TT      49.6 to 55.8    52.7       6.2
``ring_clk``   FF      39.2 to 45.7    42.5       6.4
=============  ======  ==============  =========  ===============

The macro clock pins arrive 253.7 to 288.7 ps at SS, 6.5 ps earlier than
the registers on average (14.9 ps in release 1.1). The mean latency at SS is
277.7 ps, against 289.6 ps in release 1.1 (run r24) and 254.0 ps in release
1.0 (run r22).
Every figure lies midway between the early and late arrival with 5% OCV.
``views/vrob_clocks.txt`` gives the figures of the layout that the views come
from, at the three corners, with registers and macros apart. The mean is the
reference of the port budgets below. Give the clock at the
``core_clk`` pin an edge that is early by the mean insertion delay against
the registers of rename and the lanes, so that both sides of every port see
the same edge. The timing models count from the clock pins with the tree
inside their arcs, so you add no latency for them.

Port budgets
------------

The budgets are the delays outside the block. They count from the mean clock
arrival at the block's registers. In the SDCs, ``at_mean_arrival core_clk``
gives ``-clock core_clk -reference_pin PIN``, where ``PIN`` is the register
clock pin whose arrival lies nearest the mean at every corner, so an input
delay of 500 ps means the data reach the pin 500 ps after the edge at that
register. Before the tree is built, ``at_mean_arrival`` gives ``-clock
core_clk`` alone, which is the ideal clock.
Every minimum delay is 0, so your data may change from that edge on, and not
before it. The registers behind the ports lie within 27.7 ps of the mean at
SS in release 2.0 (run r34, the sign-off's port skew, at most 50 ps), against
38.1 ps in release 1.1 (run r24) and 24.6 ps in release 1.0 (run r22).

==================================  ==========  =========  ==========  ========
ports                               clock       outside    inside      shift
==================================  ==========  =========  ==========  ========
``dispatch_*`` in and out           core_clk    500 ps     470 ps      3000 ps
``lane_*`` in and out               core_clk    610 ps     360 ps      3000 ps
``commit_*``, ``release_*`` out     core_clk    450 ps     520 ps      3000 ps
``store_ack_valid`` in              core_clk    550 ps     420 ps      3000 ps
``scalar_*`` in and out             core_clk    550 ps     420 ps      3000 ps
``ring_*`` in and out               ring_clk    2000 ps    2970 ps     3000 ps
``scan_in``, ``scan_out`` 0 to 6    core_clk    610 ps     360 ps      3000 ps
``scan_in[7]``, ``scan_out[7]``     ring_clk    610 ps     4360 ps     3000 ps
==================================  ==========  =========  ==========  ========

The inside figure is what the block keeps of the 1.000 ns period after 30 ps of
setup uncertainty; at 1.111 ns each ``core_clk`` figure grows by 111 ps. Every
port is registered right behind its pin. Each input was timed with a
``BUFx4_ASAP7_75t_L`` driving it and each output with 5 fF of load, so a weaker
driver or a heavier load needs the boundary timed again with the models.
``scan_en`` is held at 0 in the functional mode and is a tester input with the
shift budget in the shift mode.

The flow's SDCs find the reference register through a Tcl procedure that the
sign-off tool installs. ``make views`` resolves each ``at_mean_arrival`` on
the final layout and writes the chosen clock pin into ``vrob_func.sdc`` and
``vrob_shift.sdc``, so the hand-off constraints need nothing of that tool.
They time the block's own netlist (``vrob.v`` with its SPEF), and at chip
level the timing models stand in for them.

Resets
------

Each reset pin is asynchronous at the pin, enters a two-flop synchronizer in
its own domain and is then used synchronously, so its clock must run while it
is asserted.

==============  =======================================  =======================
reset           clears                                   minimum length
==============  =======================================  =======================
``core_rst_n``  every entry, the store count, the        30 ns (27 core_clk and
                pipelines, ``CONTROL`` and the counters  6 ring_clk cycles)
``ring_rst_n``  the ring half of the ring port           20 ns (4 ring_clk and
                                                         18 core_clk cycles)
==============  =======================================  =======================

Both clocks must run for the whole length. At power-up, start both clocks,
assert both resets, hold them for at least 30 ns and release them in either
order. ``dispatch_ready`` and ``lane_ready`` rise within 8 core cycles after
``core_rst_n`` rises, and ``ring_req_ready`` within 8 ring cycles after the
later of the two resets rises. You can also reset one domain alone, and
*VROB interface*, Resets, gives what that does to a ring request in flight.

Ring control port
-----------------

The ring port is a valid/ready link on ``ring_clk`` at up to 200 MHz. A request
is accepted when ``ring_req_valid`` and ``ring_req_ready`` are high at a
rising edge. ``ring_req_ready`` then stays low until the cycle after the
response, so one request is in flight at a time. The response is valid for
exactly one ring cycle, at most 8 ring cycles after acceptance, and you must
accept it. The registers are listed in *VROB interface*, Control registers.

The crossing to ``core_clk`` is a four-phase request and acknowledge
handshake. The request, acknowledge and each half's in-reset bit pass through
two-flop synchronizers, and the request and response fields are held stable
while the handshake reads them. The SDCs bound these paths to 1000 ps without
clock latency and drop their hold checks, so ``ring_clk`` needs no phase or
frequency relation to ``core_clk``.

Scan
----

Every flop is a scan flop (``SDFH``, 8,380 in all). In the functional mode
``scan_en`` is low. In the shift mode ``scan_en`` is high, and both clocks run
at 100 MHz. The clock gates take ``scan_en`` as their test enable, so every
flop shifts. ``SDFH`` has only an inverted output, so each flop inverts the
bit that it passes on.

=====  ================  =================  ============  ======  =========
chain  in                out                clock         flops   inverting
=====  ================  =================  ============  ======  =========
0      ``scan_in[0]``    ``scan_out[0]``    ``core_clk``  1,185   yes
1      ``scan_in[1]``    ``scan_out[1]``    ``core_clk``  1,185   yes
2      ``scan_in[2]``    ``scan_out[2]``    ``core_clk``  1,185   yes
3      ``scan_in[3]``    ``scan_out[3]``    ``core_clk``  1,185   yes
4      ``scan_in[4]``    ``scan_out[4]``    ``core_clk``  1,185   yes
5      ``scan_in[5]``    ``scan_out[5]``    ``core_clk``  1,185   yes
6      ``scan_in[6]``    ``scan_out[6]``    ``core_clk``  1,186   no
7      ``scan_in[7]``    ``scan_out[7]``    ``ring_clk``  84      no
=====  ================  =================  ============  ======  =========

The lengths are those of run r34. A chain with an odd number of flops inverts
from ``scan_in`` to ``scan_out``. Chains 0 to 6 each hold the flops of one
vertical stripe of the block, west to east, ordered leaf by leaf along the
clock tree, and a ``BUFx2`` drives each ``scan_out``. No chain ends on the
first stage of a synchronizer. ``views/vrob_scan_chains.txt`` gives the order
and the polarity of every flop. Chain 7 shifts on ``ring_clk``, so your tester
must clock both pins. Capture on one clock per pattern, because the two
domains are asynchronous in function. ``make scan-capture-sim`` captures on
``core_clk`` and ``ring_clk`` in turn and checks that the flops of the other
clock keep their loaded state.

Pins
----

Every signal pin is a 0.024 x 0.4 um shape on M5 at the die edge, on the M5
track grid (0.048 um pitch). The north edge carries 508 pins in the order of
the neighbours' facing edges:

==================================  =====  ==================  ==========
group                               pins   pin centres (um)    pitch (um)
==================================  =====  ==================  ==========
rename: dispatch, commit, release   220    4.332 to 78.300     0.34
lane 0                              36     78.684 to 92.316    0.39
lanes 1 to 6                        36     14.059 um a lane    0.39
lane 7                              36     177.084 to 190.764  0.39
==================================  =====  ==================  ==========

Rename's pins run ``dispatch_valid``, ``dispatch_ready``, ``dispatch_entry``,
the dispatch fields, the old tags, commit slots 0 and 1, then release slots 0
and 1. Each lane's pins run ``lane_valid``, ``lane_ready``, ``lane_entry``,
``lane_group``, ``lane_fault``, ``lane_element`` and ``lane_cause``, low bit
first. *VROB interface*, Pin order, gives the full order. If you place the
pins of rename and the lane channel in the same order along their facing
edges, every bus runs straight across without crossing.

The south edge holds, from west to east, the ring port, ``ring_clk``,
``ring_rst_n``, the scalar core port, ``store_ack_valid`` and ``core_rst_n``
(177 pins from x = 4.428 to 96.300 um), then ``core_clk`` at the centre
(x = 97.548 um) and the 17 test pins 0.5 um apart from x = 98.316 um. No pin
stands on the east or west edge. The pin centres lie 0.2 um inside the die
edge. The figures are those of the floorplan of run r18, and
``views/vrob_pins.txt`` lists every pin.

Supply and layers
-----------------

The abstract blocks every layer from M1 to M9 over the block, so you route
nothing across it. Inside, signals are routed on M2 to M7, and M8 and M9 carry
only power. In the abstract ``VDD``
and ``VSS`` are the block's M8 and M9 straps, 1.5 um wide at a 5 um pitch for
each net. At the power
virus the block draws 28.1 mW, or about 40 mA a rail at 0.7 V (release 2.0,
run r34, the sign-off's figure at 1.000 ns; release 1.1 drew 25.9 mW at
1.111 ns). *VROB power and IR drop* describes the grid and the estimates.

The block was signed off with 4 x 2 bumps of 20 um at a 50 um pitch, centred
on the die, ``VDD`` and ``VSS`` in a checkerboard:

==========  ==========  ==========  ===========  ===========
row         x = 22.551  x = 72.551  x = 122.551  x = 172.551
==========  ==========  ==========  ===========  ===========
y = 74.95   VSS         VDD         VSS          VDD
y = 24.95   VDD         VSS         VDD          VSS
==========  ==========  ==========  ===========  ===========

Each bump feeds the four M9 straps of its net under the pad, at points 2 um
apart (160 points a rail). These are the sources of the sign-off's IR analysis,
listed in the ``[power]`` table of ``signoff/vrob.toml``. With another bump
map the block's drop figures no longer hold. The block's drop is counted from
the M9 feed points, so the drop of your bumps and package adds to it.

Known weaknesses
----------------

- The register files have only typical timing and no layout and no
  characterized power. Their paths are derated by 10%, and their power is an
  estimate.
- Power and IR drop are estimates, from the macro estimates and an activity
  without glitches. The drop is analysed statically only.
- The DRC deck ran on 40 of the die's 200 windows, as the sign-off samples
  them. The other windows were not checked.
- The scan simulations run with zero-delay cells, so scan timing rests on
  static timing alone.
- The clock trunk is routed at default spacing, without a non-default rule.
  Double spacing on M4 to M7 took 2.3 times the CPU of the first routing pass,
  and on M5 to M7 1.7 times with a second pass three times slower, so the
  rule is off.
- The worst drop (1.07% on VDD, 1.20% on VSS at the power virus, run r34)
  lies in the channels of the macro row, at the ``wclk`` buffer of
  ``bank[0].done_bank`` and the ``rclk`` buffer of ``payload_high``.
- The port budgets give inputs a minimum delay of 0 from the mean clock
  arrival, so 1,708 hold buffers sit behind the input ports in release
  2.0 (2,048 in release 1.1). A minimum delay agreed with the driving registers
  would remove most of them.
- The mean insertion at SS is 277.7 ps, with the port skew at 27.7 ps
  (run r34).
- The LEF abstract blocks every layer over the whole block, so the top cannot
  route over it, even on M8 and M9 between the block's own straps.
