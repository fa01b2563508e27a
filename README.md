# VROB

The VROB is the element-group reorder and commit unit of a long-vector core.
It sits between rename and the eight vector lanes, holds 128 instructions of
up to 64 element groups each, commits up to eight groups per cycle in program
order, returns old physical registers to rename, holds fences and ordered
stores until older stores are acknowledged, and reports precise faults to the
scalar core. It is one flat ASAP7 block at 0.9 GHz (1.111 ns) with eight
register-file macros, full scan and a ring control port on its own clock.

<img src="runs/vrob_placed.png" alt="placed VROB" width="360">

The picture shows the placed design of run r09: the macro row along the south
edge, the logic above it, pins on the north and south edges.

## Status

The full-size design has been synthesized, placed, clock-tree built, routed
and streamed to GDS (runs r13 and r14), and the whole sign-off has run once on
the r13 database. It is **not signed off**: the static IR drop, the slew on one tie net
and a 0.3 ps hold miss fail there, and stand in `signoff/pending` with their
figures. RTL freeze has not been declared.

| target (the specification's) | measured | run, commit |
|---|---|---|
| sustained commit rate, at least 8 groups per cycle | 8.0 | bench `+test=workload`, aa1598e |
| lane report to freed register, at most 7 cycles | 5 (worst over all twelve runs) | bench, aa1598e |
| two retirements per cycle for short instructions | 1.96 (49 in 25 cycles) | bench `+test=short`, aa1598e |
| about 48,000 instances before scan, window depth 4 to 16 | 51,146 at depth 4 (47,037 logic cells) | r08, c50b3c4; r13 |
| core_clk 1.111 ns at SS, setup | +19.2 ps after routing by the sign-off, +15.6 ps in r14 (+76.8 ps placed) | r13, 1297265; r14, ed4f036; r09, 41d622f |
| hold at SS and FF, 8 ps uncertainty | SS +8.0 ps, FF -0.3 ps (3 endpoints) by the sign-off; FF -3.7 ps on three macro inputs after the tie and hold changes of r14 (flow's report) | r13, 1297265; r14, ed4f036 |
| scan shift at 100 MHz | all 8 chains shift (8,640 flops); shift-mode reset bound fixed in de4134a | r10; r13 |
| utilization about 54%, outline about 2:1 | 53.3% placed; 59.0% routed (sign-off's measure, with taps) | r09; r13 |
| SLVT at most 32% of instances | 12.5% placed | r09, 41d622f |
| signals on M1 to M7, M8 and M9 power only | no signal wire above M7 | r13, 1297265 |
| static IR drop within 2.4% at power-virus power | VDD 4.55%, VSS 3.76% (open) | r13, 1297265 |
| DRC and LVS | 0 markers beyond stock, LVS clean | r13, 1297265 |
| equivalence, RTL match, crossings, gate-level bench | pass | r13, 1297265 |
| no control output unknown after reset (Icarus) | none unknown, 6,121 checks | r10, 1b746eb |

## Closed and open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the two Murphi models, the full RTL,
the testbench with its reference model (twelve runs, all passing), mutants and
coverage in CI, the constraints for both modes, the flow to GDS with its
checks, the scan shift and four-state simulations.

Open, with the reason: the static IR drop (the macro row's grid and the power
that the macros are charged); the tie-net slew (fixed in the RTL, layout not
rebuilt); hold at the fast corner; a `make signoff` run from a clean checkout
recorded in `runs/signoff.csv`; the hand-off views (`make views` is written
but has not run on a final database of the current RTL); RTL freeze and the
outline derived from it. Each sign-off miss stands in `signoff/pending` with
its figure.

## Running the tests

The tools the project needs are the installed `signoff` command (the
project's sign-off, configured in `signoff/vrob.toml`), OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. `make model`
also needs the Debian package rumur, which it installs when missing.

    make test          # what CI runs: bench, coverage and mutants through signoff,
                       # the flow to global placement, the early constraint check
                       # and the floorplan check
    make bench         # the twelve bench runs alone through signoff
    make model         # the two Murphi models (outside CI, a few minutes)
    make place         # synthesis, floorplan and placement (about 10 minutes)
    make finish        # on to the clock tree, routing and GDS (about an hour more)
    make views         # hand-off views from the final database
    make scan-shift-sim fourstate-sim   # the project's own simulations
    make signoff       # rebuild from a clean checkout and run the whole sign-off

Only `SIGNOFF PASS` from `signoff run signoff/vrob.toml` is sign-off. Build
outputs go under `build/`.

## Documents

- `doc/spec.rst`: the plan, with floorplan, clocking, budgets and sizing
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/microarchitecture.rst`: how the RTL implements it
- `doc/testbench.rst`: the bench runs and what they check
- `doc/models.rst`: the Murphi models and what they found
- `doc/flow.rst`: the physical flow and its hooks
- `doc/design_review.rst`: review findings and the runs that cover them
- `runs/`: the run table and a record of each run that decided something
