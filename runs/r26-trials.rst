r26-trials: 1.0 GHz trials to global route
==========================================

These trials judge, at placement and global route, how far the flow and the
first RTL change take the block at ``core_clk`` 1.000 ns, by the rule of the
review of the 1.0 GHz plan (G1): at least +80 ps with ideal clocks at
placement, then at least -10 ps at global route with the built tree, before
any detailed routing. Every trial ran at 4 threads in a build folder of its
own, on the SDC of commit c7a373c (1000 ps, crossing bounds of 1000 ps), with
the outline, pins, budgets and grid of release 1.1.

======  ======================================================  =====================================
trial   RTL and settings                                        built from
======  ======================================================  =====================================
A1      release 1.1's RTL, period only                          d8d6cfd with the period of c7a373c
A2      as A1, SLVT named first, tree of BUFx12 SLVT            d8d6cfd with the period of c7a373c
B       offer register and a per-entry lowest-group compare     2901ea6's lane buffer, before commit
C       commit 2901ea6 (offer register, shift before select)    2901ea6
C2      as C, SLVT named first, tree of BUFx12 SLVT             2901ea6, stopped after placement
C3      as C, placement repair to +80 ps                        2901ea6, ``VROB_PLACE_SETUP_MARGIN=80``
C4      as C, placement repair to +90 ps                        2901ea6, ``VROB_PLACE_SETUP_MARGIN=90``
C5      as C4, with a useful-skew step after the tree           C4's placement, stopped at global route
======  ======================================================  =====================================

C3 and C4 start from C's global placement (``3_3_place_gp.odb``) and
differ from it only in the repair step after global placement
(``flow/place_repair.tcl``), which then repairs every path to the given
setup margin with ideal clocks.

Results
-------

Setup is WNS at SS in ps. "Tree" is the step's own figure after the tree
and before its repair, then after repair and legalization. "Global route"
is the first figure of the repair on the global routes, then the step's
figure after it (``grt_timing.txt``). SLVT is the share of placed cells.

======  ========  =====  =============  ==============  ================  =====================
trial   placed    SLVT   tree           global route    hold at GRT       worst family, GRT
======  ========  =====  =============  ==============  ================  =====================
A1      +9.7      11.8%  -48.6, +2.4    -64.4, +0.8     +13.3 / +9.2      staged fault entry to
                                                                          lowest-group flops
A2      +59.3     30.2%  -30.0, +7.7    -32.9, +0.2     +19.0 / +9.7      lane skid count to the
                                                                          first row's gate
B       +50.3     12.4%  not run        not run         not run           \-
C       +23.5     12.4%  -20.8, +8.1    -55.8, +0.2     +17.5 / +9.7      staged fault entry to
                                                                          lowest-group flops
C2      +10.7     29.2%  not run        not run         not run           \-
C3      +78.4     12.5%  +13.2, +13.0   -33.2, +0.2     +26.4 / +6.0      lane report to the
                                                                          coalescer stage
C4      +92.0     12.5%  +6.1, +6.1     -18.0, +0.1     +17.3 / +9.3      staged fault entry to
                                                                          lowest-group flops
C5      +92.0     12.5%  +6.1, +3.9     not run         not run           \-
======  ========  =====  =============  ==============  ================  =====================

Hold is SS / FF after the step's repair. The repair on the global routes
has no setup margin, so it stops near zero in every trial, and its first
figure shows what the built tree and the routes cost.

Cause and reading
-----------------

At 1.000 ns the block's worst family through placement and global route is
the one that release 1.1's baseline (r25) ranks by endpoint count: the
coalescer's staged fault entry through the 128-entry read of the lowest
faulting group and its compare into every entry's lowest-group flops. With
no margin, the placement repair stops as soon as it is positive, so its
figure depends on where that family lands (+9.7 ps in A1, +23.5 ps in C,
+10.7 ps in C2) more than on the RTL. A per-entry compare (trial B) took the
family off the top (+50.3 ps placed, with the order unit's pending count
into the window's loaded flags next), but it left a mutant survivor that no
locked run reaches, so it was not taken (review row R5).

Naming SLVT first (A2, C2) moves every cell to SLVT that synthesis can,
30% of the cells against the limit of 32%, and it did not help the new RTL
at placement (C2, +10.7 ps). Its tree is faster (mean insertion 252 ps
against 293 ps in A1) but its skew is larger (87.0 against 65.5 ps), since
the clock gates and the macros' clock buffers stay LVT.

Repairing to a margin at placement (C3, C4) costs only a few cells (49,929
against 49,926) and no SLVT share, and it carries through the tree (C3
+13.2 ps after the tree, against -20.8 ps in C) and global route (-33.2 ps
before the repair, against -55.8 ps in C). The worst family then moves to
the lane report's path into the coalescer stage and the refill rows' clock
gates, which the clock tree takes time from (design review G1, families 2
to 4 of r25).

C4 is the only trial that meets both parts of the rule: +92.0 ps placed and
+0.1 ps after the global-route repair, with -18.0 ps before it on 85
endpoints (against 707 in C) and no overflow. Its global routes use M2 to
M6, with M7 at 0.09% of its capacity. Commit 258e668 makes its placement
margin the flow's default, and C4 was routed in detail as run r27.

C5 adds a step after the tree that delays the clock of gated and leaf
branches whose registers capture early (``flow/useful_skew.tcl``, in
development and not committed). On C4's placement it found one branch to
delay, and setup after the tree's repair fell from +6.1 to +3.9 ps, so it was
stopped there.

What was not run
----------------

No trial here was routed in detail, extracted or signed off (C4 was routed
as r27), and shift-mode timing was not read. The tree figures use placement parasitics and the
global-route figures the global routes' estimate. The project's clock tree
check was run only on A1 and A2 (by their trial scripts): it failed on one
sink of A1's tree at 76.9 ps against the limit of 60 ps at TT with placement
parasitics, and on 2 (A1) and 13 (A2) sinks with the global routes'
estimate, against 8 on release 1.1's own global-route database.
