r17-signoff: make signoff from a clean checkout passes
======================================================

A fresh clone of commit e84dfe4, with nothing under ``build``, ran
``make signoff SIGNOFF_ARGS=--record`` at 8 threads. It rebuilt the design
from the frozen RTL to GDS (about 60 min), ran the routed ECO (about 15 min),
the whole sign-off on the ECO's database (about 10 min) and the project's own
checks. The sign-off's verdict was ``SIGNOFF PASS`` with 28 checks passing and
five not applicable (no frozen table, antenna rules, rebuilt views, hardened
levels or project faults; the record was written to ``runs/signoff.csv``,
which is committed). Every project check passed and ``make signoff`` exited 0.

The base variant was identical to that of r16 (same flow inputs and thread
count), and the ECO repeated the trial recorded there: 9 cells added, 17 nets
rerouted, one retry of the detailed route for pin access, 0 router
violations.

Sign-off figures::

    SIGNOFF PASS vrob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ======================================
figure                         value
=============================  ======================================
setup WNS, func, SS            +13.8 ps (TT +262.5, FF +309.7)
hold WNS, func                 SS +13.6 ps, TT +10.1 ps, FF +4.3 ps
setup WNS, shift, SS           +512.5 ps
clock latency and skew         253.1 ps, 46.4 ps (SS); port skew 13.9 ps
clock slew                     52.4 ps
power, ``+test=workload``      29.15 mW (macros 12.87 mW, clock 4.86 mW)
static IR drop                 VDD 1.71%, VSS 1.89% (limit 2.4%)
cells, area                    60,208 placed, 7,823 um2 without fill and taps
utilization (sign-off)         54.6% with taps; 54.2% by the floorplan check
wire                           339,217 um, 600,577 vias, none above M7
DRC, LVS                       0 markers beyond stock rules, LVS clean
coverage                       100% of lines, 99.6% of branches
mutants                        100%; control 90% (two survivors, listed)
=============================  ======================================

The sign-off notes that paths through the register files are estimates
(typical-only views, derated 10% in the SDC), that power and IR drop are
estimates because the macros draw only ``power.macro_mw``, that the activity
has no glitches, and that the DRC deck ran on 40 of the die's 200 windows
(the sign-off's sampling; the other windows were not checked in this run).

Project checks
--------------

* ``ir-map``: ``vrob_ir.png`` (VDD left, VSS right, blue no drop, red 2.4%,
  feed points white, macros grey). Worst VDD node 1.706% at a hold buffer
  beside ``bank[0].done_bank``, worst VSS node 1.890% at
  ``clkbuf_macro_bank_0_done_bank``. The activity is the bench run
  ``+test=workload``, the power virus.
* ``check-bumps``: 80 feed points a rail match the built grid.
* ``check-floorplan`` on the ECO's ``6_final.odb``: 25 items pass, outline
  195.102 x 99.9 um (1.95:1), utilization 54.2%, SLVT 10.8% (6,523 of
  60,208 cells).
* ``check-clock-tree`` in both modes: insertion 230.6 to 281.9 ps and skew
  51.2 ps at SS, worst sink slew 52.4 ps at TT against 60 ps, no clock pin
  over its limit.
* ``scan-shift-sim``: all 8 chains shift on the ECO's database.
* ``fourstate-sim``: 6,121 checks, no control output unknown after reset.

The hand-off views (``make views``) were written from this database at the
three corners into ``build/views``; they are build outputs and not committed.

Later commits change the floorplan check's behaviour on placed databases in CI,
CI's package list and documents only. The flow, constraints, RTL and sign-off
configuration are those of e84dfe4.
