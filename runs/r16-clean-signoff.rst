r16-clean-signoff: first make signoff from a clean checkout, frozen outline
===========================================================================

A fresh clone of commit 96344ff, with nothing under ``build``, ran
``make signoff SIGNOFF_ARGS=--record`` at 8 threads. This was the first build
of the frozen outline (die 195.102 x 99.9 um) and of the frozen RTL, and the
first with the macro-input hold margin of ``flow/macro_hold.tcl``. That commit
had no ECO stage yet, so the sign-off read the base variant's
``6_final.odb``. The flow took 62 min from synthesis to GDS.

The flow's own reports::

    cts   legalized  slow  setup WNS    23.8 ps, hold WNS    12.9 ps
    cts   legalized  fast  setup WNS   305.5 ps, hold WNS     3.4 ps
    global route     slow  setup WNS     5.6 ps, hold WNS    19.2 ps
    global route     fast  setup WNS   299.2 ps, hold WNS     6.7 ps
    final            slow  setup WNS    13.8 ps, hold WNS    14.5 ps
    final            fast  setup WNS   307.1 ps, hold WNS     3.5 ps

Clock tree and global route inserted 4,730 and 2,604 hold buffers. Detailed
route converged to 0 violations.

Sign-off
--------

The verdict was ``SIGNOFF FAIL`` with 25 checks passing. Every check ran in
both modes and at the SS, TT and FF corners.

============  =========  ===================================================
check         result     figures
============  =========  ===================================================
slack         pass       setup +13.8 ps at SS, hold +1.9 ps at FF (func and
                         shift); the hold row of the pending list failed
                         because nothing stood under it
ir            pass       VDD 1.71%, VSS 1.89% (limit 2.4%), 80 feed points
                         a rail; the IR row failed the same way
power         pass       29.14 mW in ``+test=workload``, macros 12.87 mW
electrical    fail       slew over 320 ps on 17 pins at SS and 39 at FF,
                         worst 341.7 ps at FF on ``window/refill/_20214_/A``
placement     pass       utilization 54.6% (sign-off's measure, with taps),
                         60,199 cells, 7,822 um2
routing       pass       0 violations, 339,206 um of wire, none above M7
drc, lvs      pass       0 markers beyond those of stock blocks
clocks        pass       skew 46.4 ps, latency 253.1 ps, clock slew 52.4 ps
record        fail       the pending row stood with nothing failing under it;
                         ``runs/signoff.csv`` was written
============  =========  ===================================================

Bench, coverage (100% of lines, 99.6% of branches), mutants, gate-level
simulation, equivalence, crossings, constraints and every other check passed.

The slew misses are on one net. A BUFx10 in the refill queue drives 98 loads
(75 to 96 fF), and its extracted slew is 325 ps at SS and 342 ps at FF, where
the global-route estimate had kept it under 320 ps. The routed ECO now repairs
slew and capacitance on the extracted parasitics before its hold repair. On
this database it buffered two nets and seven hold endpoints.

Project checks
--------------

``make signoff`` then ran the project's own checks, all of which passed:

* ``check-bumps``: the 80 feed points of each rail match the built grid.
* ``check-floorplan`` on ``6_final.odb``: 24 items, utilization 54.2%
  (cells 7,822 um2, macros 2,060 um2, core 18,235 um2), outline 1.95:1,
  eight chains of 1,222 or 1,223 flops on ``core_clk`` and 84 on
  ``ring_clk``.
* ``check-clock-tree`` in both modes on the final SPEF:

  ======  ==================  ==========  ====================
  corner  insertion (ps)      skew (ps)   worst sink slew (ps)
  ======  ==================  ==========  ====================
  TT      170.9 to 210.9      40.0        52.4
  SS      230.6 to 281.9      51.2        56.7
  FF      136.9 to 170.9      34.0        51.6
  ======  ==================  ==========  ====================

* ``scan-shift-sim`` on ``6_final.odb``: all 8 chains shift their pattern.
* ``fourstate-sim``: 6,121 checks, no control output unknown after reset.

The SLVT item of the floorplan check and the IR map were added after this
commit and did not run here.

ECO on this database
--------------------

The routed ECO of commit e84dfe4 then ran on this base database at 8 threads.
It buffered the two nets over the slew limit (a BUFx24 and a repeater in the
refill queue) and seven hold endpoints, 9 cells in all, and rerouted 17 nets.
The first detailed route stopped with DRT-1231 on
``link[7].buffer/skid_second[23]/SE``, a scan-enable pin far from every
change. The script freed that net and the second attempt ended with 0
violations. The sign-off's slack, electrical, routing, placement and IR
checks, run alone on the ECO's database from a temporary copy of the
configuration, all passed:

=====================  =============  =============
figure                 base           after ECO
=====================  =============  =============
setup WNS, SS          +13.8 ps       +13.8 ps
hold WNS, FF           +1.9 ps        +4.3 ps
hold WNS, SS           +10.8 ps       +13.6 ps
pins over 320 ps slew  39 (FF)        0
IR drop, VSS           1.89%          1.89%
=====================  =============  =============
