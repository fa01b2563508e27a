r21-release: the denser top mesh and the release database
=========================================================

Run r18 left ``VSS`` at 1.71% of drop against the aim of 1.6%. Its worst
nodes lay in the south-west corner, about 50 um from the nearest ``VSS``
bump, and the map fell off with the distance from each rail's bumps, so most
of the drop was lateral, in the M8 and M9 mesh. Commit 4001638 doubled that
mesh (1.5 um straps at a 5 um pitch a net, against 1.6 um at 10 um). M8 and
M9 carry no signal, and the M7 straps below them are unchanged.

Three runs are recorded here, all at 6 threads with ``VROB_CLOCK_NDR=0``:

* r20: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 9a59bac
  (the old mesh), 20:17 to 23:52, uninterrupted.
* r21: the same from a clean clone of 4001638 (the new mesh), 21:14 to
  00:51, uninterrupted.
* The release run: ``signoff run signoff/vrob.toml --release -j 6`` from a
  clean clone of a16961a on r21's build folder.

Grid variants
-------------

Before the change, ``make ir-try`` rebuilt only the supply grid of r18's
routed ECO database from ``flow/pdn.tcl`` with the named changes and ran the
sign-off's ir check on it (``runs/r21/ir_try.txt``, commit d8aad03). The first
line rebuilds the old grid the same way and gives r18's own figures, which
shows that the rebuild itself changes nothing.

==========================================  =========  =========
grid on r18's routed database               VDD        VSS
==========================================  =========  =========
as built (M8 and M9 1.6 um at 10 um a net)  1.59%      1.71%
M7 pairs added in the channels and edges    1.32%      1.46%
M8 and M9 2.0 um at 6 um a net              1.26%      1.19%
M8 and M9 1.5 um at 5 um a net (kept)       1.28%      1.22%
kept mesh and the channel M7 pairs          1.01%      0.95%
==========================================  =========  =========

Straps 2.0 um wide need two cuts a via from 1.805 um on (the technology
LEF's minimum-cut rule), so the kept mesh stays at 1.5 um. The channel M7
pairs would take M7 tracks in the channels, and the aim is met without them.
A first attempt at 3.0 and 4.0 um straps stopped in the grid generator at
the layers' maximum width of 2.0 um (PDN-0107).

Before and after
----------------

Sign-off figures of r18 (from 541792d) and r21 (``make signoff`` of 4001638),
and ``make timing-report`` of each:

============================  =================  =================
figure                        r18, old mesh      r21, new mesh
============================  =================  =================
IR drop VDD, worst node       1.59%, ``_535_``   1.28%, ``_535_``
IR drop VSS, worst node       1.71%, leaf clock  1.22%,
                              buffer,            ``hold7329``
                              south-west         beside
                                                 ``bank[0].done_bank``
hot spots VDD / VSS           9 / 13             2 / 3
setup func SS / TT / FF       +23.0 / +262.0 /   +22.1 / +260.7 /
(ps)                          +309.0             +309.9
hold func SS / TT / FF (ps)   +12.6 / +9.7 /     +11.9 / +9.5 /
                              +4.0               +4.6
setup shift SS / TT / FF      +521.7 / +692.9 /  +521.9 / +693.1 /
(ps)                          +783.5             +783.7
hold shift SS / TT / FF (ps)  +7.4 / +6.3 /      +7.1 / +5.2 /
                              +3.0               +4.1
scan flops timed, both modes  8,640 of 8,640     8,640 of 8,640
global route overflow         0                  0
global route M7 capacity      341,520            341,418
detailed route violations     0                  0
sign-off DRC                  pass               pass
power, workload               29.24 mW           29.24 mW
wire length                   355,062 um         355,021 um
placed cells                  55,443             55,443
============================  =================  =================

Placement ends at the same wire length in both runs (249,053.4 um after
detailed placement), and the scan chains, which are restitched along the
clock tree, are equal. The global route
lost 102 tracks of M7 capacity to the denser V7 vias on the M7 straps, which
changed its total wire by 1 um (447,404 against 447,403 um) and from there
the detailed routes and the ECO. Timing moved by less than 1.2 ps at every
corner.

The maps are ``runs/vrob_ir.png`` (r21) and ``runs/r18/vrob_ir.png`` (r18).
``make ir-placed`` gives an estimate for the placed database, with the
routed design's instance power on the placed cells, 23.56 of the 29.24 mW:
1.05% on ``VDD`` and 1.15% on ``VSS`` for r21 (``runs/vrob_placed_ir.png``,
``runs/r21/ir_placed.txt``), and 1.32% and 1.46% for r18's placed database.
A damaged power table (an unparsed line) stops it with a FAIL.

Verdicts
--------

r20 ended with ``SIGNOFF PASS`` (29 passed, five not applicable), and every
project check after it passed (exit 0). Its nine views equalled the
committed ones, and its record figures equalled r18's, so the flow repeats
exactly at 6 threads.

r21 ended with ``SIGNOFF FAIL``: 28 checks passed and rebuilt failed (3 of 9
views equal). The views committed with 4001638 had been written from r18's
database with only its grid rebuilt, which assumed that the new mesh would
leave the routes alone. The global route's change above moved the clock
table by up to 1 ps, changed the reference pin in both SDC files and shifted
the Liberty port figures. The abstract, the pin list and the scan chains
were equal. The views were rewritten from r21's database (422c87b), and its
record figures were committed (a16961a). The project checks after the
sign-off all passed on r21's database: IR map, bump check, floorplan check,
clock-tree check, timing report, scan shift and capture simulations, the
four-state simulation and the reports.

The release run from a16961a on r21's database ended with ``SIGNOFF PASS``:
30 checks passed (rebuilt 9 of 9, record 19 of 19, goals 3 of 3) and four
had nothing to judge (frozen, antenna, levels, faults). Its DRC deck ran on
40 of the die's 200 windows, as the sign-off samples them::

    PASS  rebuilt      9 of 9 items passed, 2 s
    PASS  drc          3 of 3 items passed, 1400 s
    PASS  ir           2 of 2 items passed, 1431 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vrob: 30 passed; not applicable: frozen, antenna, levels, faults

Not done
--------

* No uninterrupted ``make signoff`` of a16961a or later has run. It would
  take about 2.5 hours, and the session's time did not allow it after r21.
  Run r22 did it later (*r22-release*).
* The channel M7 pairs were only tried on r18's database, not built.
* The placed-design map is the project's own estimate, not the sign-off's.
