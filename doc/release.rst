VROB release 1.0
================

Release 1.0 of the VROB, the element-group reorder and commit unit of one
vector core, is commit 94a77e3. Run r22 built it from a clean clone with
``make signoff`` and signed it off with ``signoff run signoff/vrob.toml
--release`` in the same checkout (``SIGNOFF PASS``, 30 checks passed, four not applicable). It is one flat ASAP7 block of 195.102 x 99.9 um at 0.9 GHz
(1.111 ns) with eight register-file macros, full scan and a ring control port
on its own clock. *VROB integration* tells you how to place, clock, reset,
test and supply it.

Contents
--------

===========================  ==================================================
item                         where
===========================  ==================================================
abstract                     ``views/vrob.lef``
timing models                ``views/vrob_slow.lib``, ``vrob_typical.lib``,
                             ``vrob_fast.lib``
netlist                      ``vrob.v``, written by ``make views`` and not
                             committed
constraints                  ``views/vrob_func.sdc``, ``vrob_shift.sdc``
pin order                    ``views/vrob_pins.txt``
scan chains                  ``views/vrob_scan_chains.txt``
clock latency                ``views/vrob_clocks.txt``
GDS and SPEF                 ``vrob.gds`` and ``vrob.spef``, written by
                             ``make views`` and not committed
IR maps                      ``runs/vrob_ir.png``, at the bench run
                             ``+test=workload``, and the placed-design
                             estimate ``runs/vrob_placed_ir.png``
grid changes                 *VROB power and IR drop*, Changes for IR drop
documents                    ``doc/``: specification, interface,
                             micro-architecture, testbench, protocol models,
                             physical flow, design review, integration, power
                             and IR drop, this note
run record                   ``runs/``: the run table, a record of each run
                             that decided something, ``signoff.csv``
sign-off configuration       ``signoff/vrob.toml``, its limits
                             ``signoff/vrob.limits.toml`` and the pending list
                             ``signoff/pending``
===========================  ==================================================

Rebuilding
----------

Run these from the root of a clean checkout of the release commit:

.. code-block:: sh

   make signoff                                 # flow to GDS, ECO, sign-off, own checks
   make views                                   # hand-off views from the ECO's database
   signoff run signoff/vrob.toml --release      # the release bars, nothing may be open

``make signoff`` runs at 6 threads, the count at which the committed views
were built, and takes about 3.5 hours. It writes the views as well, and it
fails when the sign-off fails or a project check fails. Only ``SIGNOFF PASS``
is sign-off, and the release run admits no open item. Run r22 ran the
first and the last of these on 94a77e3 (``runs/r22-release.rst``), and its database, views
and figures equal those of run r21 (``runs/r21-release.rst``).

Closed and open
---------------

Closed: the specification and interface, the design review, the two Murphi
models, the RTL (frozen with the outline), the testbench with its reference
model, mutants and coverage in CI, the constraints of both modes, the flow to
GDS with the routed ECO, shift timing on all 8,640 scan flops, the IR map and
hot spots, the IR aim of 1.6% on both rails, the hand-off views, the scan
capture simulation, and the integration and power notes.

Open: ``signoff/pending`` holds no row. The placed-design IR map is the
project's own estimate, and the clock trunk has no non-default rule. The
records of runs r21 and r22 list what was not run.

Known weaknesses
----------------

- The register files have typical timing only (derated by 10%), no layout and
  no characterized power, so macro paths, power and IR drop are estimates.
- The activity for power has no glitches, and the drop is analysed statically
  only.
- The DRC deck runs on 40 of the die's 200 windows, as the sign-off samples
  them.
- Two mutants survive (*VROB testbench*), and the Murphi models are cut down
  (*VROB protocol models*).
- The scan simulations use zero-delay cells, and the release's capture run
  pulsed both clocks together. A later commit captures on one clock per
  pattern and was run on the release database (*r22-release*).
- The clock trunk is routed at default spacing. A double-spacing rule
  (``VROB_CLOCK_NDR=1``) slowed detailed routing 2.7 times and is off.
- The channels between the macro pairs have no M7 straps, and the worst
  nodes of both rails (1.28% and 1.22%) lie in one of them.
- The IR map of the placed design is an estimate of the project's, because
  the sign-off's ir check needs routed parasitics.
- About 1,450 hold buffers serve input ports, whose minimum input delay of 0
  counts from the mean clock arrival.
- The LEF abstract blocks every layer over the whole block.

Release 1.1, in progress
------------------------

Release 1.1 lowers the block's power on the same outline, with the same die,
macros, pins and modes. It is not yet released: the final commit still needs
``make signoff SIGNOFF_ARGS=--record`` and ``--release`` from a clean
checkout, and this section then gains the release's figures. The views in
``views/`` already come from the release 1.1 flow (run r23's routed database
with the ECO's Vt swap), so they no longer match release 1.0, whose commit
keeps its own.

Its changes so far, with run r23's sign-off figures (``runs/r23-power.rst``):

- clock gates on the register groups that hold in every cycle of the power
  virus, which take the block's own power in ``+test=workload`` from 16.37
  to 13.31 mW and the total from 29.24 to 26.18 mW (13.02 and 25.88 mW with
  the Vt swap below, r23b);
- the macros clocked one tree level early and the scan chains restitched by
  the derated tree, which take the macro-input and scan-hop hold buffers from
  396 and 973 to 142 and 611;
- the scan enable's hold repaired in the routed ECO, and SLVT cells with
  setup to spare swapped to LVT there;
- the clock trunk rule rewritten after its cause of slowness was found, and
  still off.
