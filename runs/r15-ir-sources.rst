r15-ir-sources: macro power from the estimates, bumps fed along their straps
=============================================================================

Run r13 failed the static IR check at 4.55% on VDD and 3.76% on VSS against
2.4%, at the fault banks. Its power report charged each register file the
platform Liberty's placeholder power, 4.85 mW of clock-pin energy and 0.13 mW
of leakage, on top of the specification's estimate of 1.2 or 2.0 mW a macro.
The macro row thus drew 52.7 mW of the 68.7 mW total, where the specification
puts it at 12.8 mW.

Two changes were tried on the routed database of r14 (commit ed4f036 hooks,
RTL of 41d622f), with the sign-off's ir check alone
(``signoff run ... --only ir``) from a temporary copy of the configuration:

* The sign-off names a copy of each macro's Liberty without its power groups
  (``make macro-libs``), so that each macro draws only ``power.macro_mw``.
* Each bump feeds its net's two M9 straps under the 20 um pad at points 2 um
  apart along each strap, 20 points a bump, where r13 used the four points at
  which the M9 straps cross the M8 straps.

======================================  ==========  ==========  ============================
configuration                           VDD drop    VSS drop    worst node
======================================  ==========  ==========  ============================
r13: placeholder power, 4 points        4.55%       3.76%       fault banks
power from the estimates, 4 points      1.53%       1.64%       ``clkbuf_macro_*`` buffers
power from the estimates, 20 points     1.50%       1.57%       ``clkbuf_macro_*`` buffers
======================================  ==========  ==========  ============================

The standard cells drew 16.2 mW in the workload run and the macros 12.8 mW.
Nearly all of the gain comes from the macro power, and the denser feed points
take off a further 0.03 to 0.07 points. The worst nodes are now the BUFx12
clock buffers that ``cts_repair.tcl`` places beside each macro pair, each of
which drives two 25 fF clock pins every cycle. The grid of r13 was kept,
because the drop stands at about two thirds of the limit.

``r15-ir-map-r14.png`` is the map of the 20-point run from
``scripts/ir_map.py``: VDD on the left, VSS on the right, blue for no drop
and red for 2.4%, feed points in white. The macros have no nodes of their own
inside the sign-off's grid model and show grey. The light band along the
south edge is the macro row, and the darkest spots are the bumps.

These figures come from the r14 layout at the old outline of 185.868 x
95.04 um. The frozen outline is about 5% larger and spreads the same power
over more grid, and its IR figure is that of the full sign-off run.
