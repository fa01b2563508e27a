r29-long-wires: layer assignment of the long wires at global route
==================================================================

The lane-to-coalescer and coalescer-to-window nets cross the block, and in
trial C of run r26 (commit 2901ea6, 1.000 ns) global route left M7 at 0.09%
of its capacity. This run asks whether OpenROAD's layer assignment puts the
longest critical nets on M6 and M7 and shortens their delay. Every run
repeats trial C's global-route step (``make flow-step STEP=do-5_1_grt`` at
4 threads) from its own ``4_cts.odb``, with only the variables below
changed, and was judged at global route. None was routed in detail.

=====  ===============================================  =============================
run    setting                                          result against W0
=====  ===============================================  =============================
W0     as configured (trial C's own step)               \-
W1     ``-critical_nets_percentage 10`` added to the    the same guides, byte for
       global-route arguments                           byte, and the same timing
W2     ``ENABLE_RESISTANCE_AWARE=1``                    see below
W3     both                                             the same as W2
=====  ===============================================  =============================

=============================================  ======================  ======================
figure                                         W0                      W2
=============================================  ======================  ======================
overflow                                       0                       0
first global route, whole step                 43 s, 21:38             237 s, 27:44
setup before the repair: WNS, TNS, endpoints   -55.8, -13,548 ps, 707  -39.9, -5,013 ps, 360
setup after the step at SS                     +0.2 ps                 +2.4 ps
hold after the step at FF                      +9.7 ps                 +7.4 ps
cells resized by the repair (Vt swaps)         55 (37)                 25 (21)
hold buffers added                             819                     853
wire on M2, M3, M4 (um)                        106.1k, 121.3k, 81.7k   99.1k, 111.4k, 66.3k
wire on M5, M6, M7 (um)                        18.9k, 25.0k, 0.2k      16.7k, 47.5k, 11.9k
vias                                           468,146                 495,307
=============================================  ======================  ======================

The change shows in the path reports. W0's netlist was routed again twice
without repair, with the default arguments and with ``-resistance_aware``.
On W0's worst path (``coalesce/stage_fault_entry[0]`` to
``alloc/status[36].lowest[3]``) the slack went from -13.6 to +4.1 ps: the
buffer nets ``coalesce/net5852`` and ``net5839`` moved from M4 to M6,
``net4699`` from M3 to M7 and ``alloc/net4648`` from M4 to M6, which took
14.3 ps off the data path and 3.4 ps off the clock. At W0's five worst
endpoints the slack after W2's step is +10.0, +13.1, +3.4, +22.6 and +6.4 ps
against +0.2 to +1.1 ps. Not every long net moved: ``coalesce/net5831``
(118 um, fanout 87, the largest wire delay on that path) stayed on M2 and
M3, as did the lane-to-coalescer nets of the fifth path, and one endpoint
(``coalesce/stage_fault_element[11]``) went from +1.1 to -1.0 ps before
repair. The clock tree moved up too (M6 and M7 on its buffered nets from 317
to 3,135 um).

This OpenROAD build has no command that sets the layers of one net, so no
per-net assignment was tried.

Decision and what was not run
-----------------------------

``ENABLE_RESISTANCE_AWARE`` is in ``flow/config.mk`` but off. Detailed
routing, extraction and the sign-off were not run with it, so its DRC on M6,
which also carries the power straps, is unknown. The routed ECO's incremental
global route does not pass the flag yet. Splitting ``coalesce/net5831`` is a
repair matter, since its layers do not change its delay. A single path's
slack moved by about 15 ps between W0's own routes and a full reroute of the
same netlist, so single-path figures carry that much spread.
