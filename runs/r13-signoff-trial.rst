r13: first sign-off run on a routed database
============================================

Run r13 of the physical flow took the design of commit 1297265 (RTL of
41d622f, window depth 4) through the clock tree, global and detailed routing,
fill and GDS, with the clock-tree and routing hooks as they stood before they
were committed. The whole sign-off was then run on its final database and
GDS in five groups side by side (``--only timing``, ``layout``, ``logic``,
``decks`` and ``gatesim``, three cores each), from a copy of
``signoff/vrob.toml`` whose ``[files]`` named the r13 database. The groups
``function`` and ``project`` ran in CI instead. This is the first full run, so
nothing was recorded in ``runs/signoff.csv``.

==============  =======  ==========================================================
check           result   figure or miss
==============  =======  ==========================================================
gatesim         pass     24 of 24 runs on the synthesized and final netlists
size            pass     47,037 logic cells of 96,000 planned
equiv, rtl      pass     final netlist proved equal to the synthesized one and the RTL
structure       pass
crossings       pass     the listed synchronizers, resets and held data
placement       pass     59.0% of the core in cells, taps and macros
macros, grid    pass
routing         pass     0 violations, 313,324 um of signal wire, no wire above M7
antenna         n/a      the kit has no antenna rules
power           pass     68.7 mW, of which 52.7 mW in the macros
ir              FAIL     VDD 4.55% (31.8 mV) and VSS 3.76% at the fault banks, limit 2.4%
drc             pass     0 markers beyond the 21,267 that stock blocks also show
lvs             pass
corners         pass
parasitics      pass
clocks          pass     latency 271 ps, skew 55 ps, port skew 15 ps, clock slew 41 ps
sdc             pass
constrained     pass
slack           FAIL     setup func SS +19.2 ps, hold func FF -0.3 ps (3 endpoints),
                         setup shift -2.24 ns (reset pins)
electrical      FAIL     81 pins at 0.60 ns slew against 0.32 ns
exceptions      FAIL     4 of 22 exceptions without a reason in some sessions
==============  =======  ==========================================================

Causes and fixes:

- The slew misses are the 128 loads of one tie cell in the allocator. The
  coalescer passed the constant top bit of the lowest faulting group across
  the hierarchy, so synthesis could not remove it. Commit de4134a makes that
  port six bits. Not yet rebuilt.
- In shift mode the reset pins were bounded to one core period while their
  tester input delay is 3000 ps, which can never hold. Commit de4134a bounds
  them to one shift period, and commit a7e2acb gives every hold false path a
  reason line of its own. The early run then passes ``sdc``, ``constrained``
  and ``exceptions``.
- Hold at the fast corner misses by 0.3 ps on three dispatch inputs. The flow's
  hold margin is to be raised.
- The drop is worst at the fault banks in the macro row. Of the 52.7 mW in the
  macros, 12.8 mW is the specification's estimate and the rest is the internal
  clock power of the platform's placeholder Liberty, which the sign-off counts
  as well. Both the power that the macros are charged and the macro row's grid
  have still to be settled.

Not run: ``function`` and ``project`` on this database (they run in CI on the
sources), a ``--record`` run, and ``make signoff`` from a clean checkout.
