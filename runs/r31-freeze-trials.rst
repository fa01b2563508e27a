r31-freeze-trials: the frozen RTL to global route
=================================================

These trials take the RTL of the freeze (commit ae46d24, frozen with the
bench at 445d2b4, the per-entry
compare of the lowest faulting group and a commit point copy per window
slot) through placement, the clock tree and global route at ``core_clk``
1.000 ns, with the repair margins of commit 3af1307: 90 ps at placement with
ideal clocks, 25 ps after the tree and 25 ps on the global routes. They ran
in one checkout built from 6e43828 with those changes applied before commit.
Its synthesized netlist equals the one that ae46d24 gives, apart from the
order of two attributes on ``vrob_point_copy`` (``keep_hierarchy`` was added
to the RTL after the trial's synthesis, and a separate synthesis of the
commit's RTL was compared line by line with the source-line attributes
taken out). Placement and the tree ran at 6 threads, and each global route
at 4.

D1 and D2 share synthesis, placement and the tree. D2 differs only in
resistance-aware global route (``ENABLE_RESISTANCE_AWARE=1``, run r29),
which the flow then keeps through detailed route.

Results
-------

Setup is WNS at SS in ps, as in run r26. Cells count every standard cell
but taps and fill, and SLVT is their share.

============================  ===================  ===================  ===================
step                          C4 (r26, 2901ea6)    D1                   D2
============================  ===================  ===================  ===================
synthesized cells, flops      50,962, 8,352        52,752, 8,380        the same as D1
placed, ideal clocks          +92.0                +93.6                the same as D1
tree, before and after        +6.1, +6.1           -55.3, +30.5         the same as D1
repair
hold after the tree SS / FF   not recorded         +11.6 / +5.0         the same as D1
global route, before and      -18.0, +0.1          -1.5, +26.0          +10.1, +25.5
after repair
hold at global route SS / FF  +17.3 / +9.3         +18.4 / +9.6         +27.1 / +8.5
cells, SLVT at global route   55,775, 12.0%        57,305, 11.7%        57,230, 11.8%
M6 and M7 use at global       not recorded, 0.09%  13.8%, 0.11%         23.5%, 4.3%
route
overflow                      none                 none                 none
============================  ===================  ===================  ===================

Cause and reading
-----------------

With the per-entry compare, no family of the placed design lies within
50 ps of failing (``placed_timing.txt``), where C4's worst was the staged
fault entry into the lowest-group flops. The allocator gains about 1,800
cells for the 128 compares. Before its repair the tree reads -55.3 ps with
placement parasitics, since the tree's skew meets a design repaired to
90 ps with ideal clocks, and the repair to 25 ps takes it to +30.5 ps.

The global routes then cost much less than in C4, because the repair after
the tree kept a margin: D1 starts its global-route repair at -1.5 ps on 79
endpoints, where C4 started at -18.0 ps. Resistance-aware route (D2) puts
the long nets of the critical paths on M6 and M7, so the estimate before the
repair is already +10.1 ps and the repair needs 11 changes where D1 needs 24.
Both end within 0.5 ps of each other after the repair, at the 25 ps margin,
with no overflow on any layer.

Both were routed in detail as run r32, and the better one was finished and
signed off there.

What was not run
----------------

Shift-mode timing, the clock-tree check and the port-register skew were not
read at these steps. The tree figures use placement parasitics and the
global-route figures the global routes' estimate.
