r34-release: release 2.0, the mended allocator at 1.000 ns
==========================================================

Run r34 builds release 2.0: the 1.0 GHz grade with the allocator's older
pointer mended (7e0a05e) and the bench's lap phase (9363265). It ran in three
checkouts, all at 8 threads:

#. A clean clone of 7e0a05e: ``make flow-clean``, ``make finish
   NUM_CORES=8`` (12:52 to 13:42), ``make eco NUM_CORES=8`` (13:42 to 14:05),
   ``make macro-libs`` and ``make views`` (to 14:11). Its views were committed
   (9bc97bb) and ``signoff run signoff/vrob.toml -j 8 --record`` run in the
   same checkout advanced to that commit: **SIGNOFF FAIL**, 28 checks pass and
   electrical fails (below).
#. A second clone, at 1dcc050, with a copy of the first one's build: ``make
   eco NUM_CORES=8`` again on the same routed database (14:43 to 15:25, with
   the ECO script mended twice, aab28f4 and 1dcc050) and ``make views``
   (to 15:31). Its views were committed (9d52a71).
#. A clean clone of 9d52a71 in the project's folder, with ``build`` linked to
   the second clone's build: ``signoff run signoff/vrob.toml -j 8 --record``
   (15:31 to 15:47), ending with **SIGNOFF PASS**, then the project's checks
   of ``make signoff`` one by one. The record was committed (9f5d881), the
   checkout advanced to it, and ``signoff run signoff/vrob.toml -j 8
   --release`` run with its own output folder.

Between 7e0a05e and 9f5d881 no RTL, constraint or flow step before the ECO
changed, and ``NUM_CORES`` is 8 there. The repeat of ``make signoff`` in one
piece on 9f5d881 below built the same databases byte for byte.

Flow
----

===========================================  ===================================
step                                         result
===========================================  ===================================
synthesis                                    52,760 cells, 8,380 flops
placement, ideal clocks                      +91.9 ps at SS, no family within
                                             50 ps
tree, before and after its repair            -55.3 ps, +28.1 ps; hold +15.0 /
                                             +4.8 ps at SS / FF
global route, after its repair               +25.9 ps; hold +19.5 / +9.6 ps;
                                             no overflow
detailed route (24 min)                      0 violations; -29.6 ps at SS (TNS
                                             -619.5 ps), hold -3.5 ps at FF
===========================================  ===================================

The flow up to global route gives within 2 ps what trial D1 of run r31 gave at
6 and 4 threads. Detailed route at 8 threads then lost 55 ps where D1 at 5
threads lost 10.4 ps. The worst path ran from ``commit/point_copy[0]`` through
two cells with 12.5 and 17.5 fF of load (``commit/_5736_``, ``AO221x1``, and
``commit/_5737_``) into ``order/pending[1]``, with its capture clock 43.5 ps
earlier than its launch clock. The ECO's setup repair took it to +15.2 ps with
4 upsizes and 16 Vt swaps.

ECO
---

==========================================  ====================  ==================
figure at SS                                first ECO (7e0a05e)   ECO of 1dcc050
==========================================  ====================  ==================
routed                                      -29.6 ps              the same
after the first round's repair              +15.2 ps              the same
after the first reroute, extracted          +15.8 ps, 9 slew      the same
                                            violations
second round                                not run               47 loads moved to
                                                                  a new BUFx24
after the second reroute, extracted         \-                    +15.7 ps, none
after the Vt swap                           +16.6 ps              +16.5 ps
SLVT                                        1.5% (857)            1.5% (854 of
                                                                  57,371)
==========================================  ====================  ==================

The first sign-off failed electrical: nine loads of ``release_unit/net10122``
at up to 325 ps of slew at the fast corner, against the Liberty's 320 ps. The
ECO's slew repair had put a BUFx24 (``load_slew10124``) on that net of 94
loads and timed the new net with no wire. The database after the first
reroute already had the nine violations. aab28f4 let the second round run on
slew and capacitance violations, but its ``repair_design`` found the net and
changed nothing, since the session has no estimated parasitics. 1dcc050 moves
the farther half of the loads of each such net onto a new buffer first
(``flow/eco_limits.tcl``), and the second reroute left no violation.

Sign-off
--------

The record run on 9d52a71 (``runs/r34/signoff_summary.txt``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 160 s
    PASS  slack        36 of 36 items passed, 164 s
    PASS  power        4 of 4 items passed, 705 s
    PASS  drc          3 of 3 items passed, 774 s
    PASS  gatesim      24 of 24 items passed, 783 s
    PASS  ir           2 of 2 items passed, 830 s
    PASS  mutants      2 of 2 items passed, 899 s
    PASS  faults       1 of 1 items passed, 60 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vrob: 30 passed; not applicable: frozen, antenna, levels, record

The release run on 9f5d881, the same database and the committed record
(``runs/r34/release_summary.txt``), from 15:48 to 16:08::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      9 of 9 items passed, 1 s
    PASS  electrical   13 of 13 items passed, 165 s
    PASS  slack        36 of 36 items passed, 172 s
    PASS  gatesim      24 of 24 items passed, 778 s
    PASS  mutants      2 of 2 items passed, 904 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 68 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vrob: 31 passed; not applicable: frozen, antenna, levels

The first sign-off's summary is ``runs/r34/first_signoff_summary.txt``, and
the worst setup path at SS is ``runs/r34/setup_worst_path.txt``. The DRC
deck ran on 40 of the die's 200 windows, as the sign-off samples them.

=========================================  ==========================================
figure                                     r34
=========================================  ==========================================
setup at SS, func / shift                  +16.5 / +334.2 ps
setup at TT / FF, func                     +134.0 / +185.3 ps
hold at SS / TT / FF, both modes           +8.3 / +6.5 / +4.9 ps
port skew at SS, ``core_clk``              27.7 ps (at most 50)
clock slew at TT                           43.1 ps (at most 60)
worst slew at FF                           298 ps (at most 320)
power in ``+test=workload`` at TT          28.09 mW
IR drop at the power virus, VDD / VSS      1.07% / 1.20% (at most 2.4%)
cells, SLVT, utilization                   57,371, 1.5%, 52.6%
cell area                                  7,538.9 um2
synthesized cells, flops                   52,760, 8,380
coverage, lines / branches                 100% / 99.6%
mutants, all / control                     29 of 30 / 18 of 20
planted allocator fault                    caught by ``+test=window``
=========================================  ==========================================

The project's checks of ``make signoff`` ran after the record run in the
same checkout, each with exit status 0: the IR map, the bump check, the
floorplan check on the final database (25 items, 0 failed: utilization
52.6%, SLVT 1.5%, 8,380 scan flops in eight chains of 1,185 to 1,186 and
84), the clock-tree check in both modes (``runs/r34/clock_tree.txt``), the
timing report (``runs/r34/timing.txt``: all 8,380 scan flops timed at SI),
the scan shift and the scan capture (4 patterns, 0 bits wrong), the
four-state simulation and the reports. The power report gives the block's
own power as 15.19 mW (clock network 4.33, registers 4.21, logic 6.65;
``runs/r34/power.txt``), against 13.02 mW in release 1.1 at 1.111 ns and
15.27 mW in trial r33. 3,575 hold buffers remain, 1,708 of them behind input
ports (``runs/r34/hold_classes.txt``).

At 1.111 ns (``make timing-families FAMILY_PERIOD_PS=1111`` on the record
run's database) setup at SS is +127.5 ps on ``core_clk`` paths and +40.8 ps on
the paths bound by ``set_max_delay``, which keep their 1000 ps.

Repeat in one piece
-------------------

After the release, ``make signoff`` ran in one piece from a clean clone of
9f5d881 at 8 threads, from 16:08. Its routed netlist and DEF, and after the
ECO (two rounds, the same net split, +16.5 ps) its final netlist and DEF,
equal r34's byte for byte, and ``make views`` wrote the nine committed views
unchanged (the uncommitted GDS and SPEF differ). Its sign-off ended at 18:05
with ``SIGNOFF PASS`` (30 pass; lock had nothing to judge, since that clone
has no locked limits beside it; rebuilt 9 of 9, record 19 of 19). ``make signoff`` then ran the project's checks and exited with status 0 at
18:25, every one passing.

Not run: the ``--seed`` draws of the DRC windows.
