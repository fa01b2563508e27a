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

This is the trial netlist: the full-size design is synthesized and placed on
its designed floorplan at the real clock. It is **not signed off**. The clock
tree, routing, GDS, the IR-drop map and the full sign-off run have not been
done yet, and RTL freeze has not been declared.

| target (the specification's) | measured | run, commit |
|---|---|---|
| sustained commit rate, at least 8 groups per cycle | 8.0 | bench `+test=workload`, 41d622f |
| lane report to freed register, at most 7 cycles | 5 | bench `+test=workload` (worst over every run: 5), 41d622f |
| two retirements per cycle for short instructions | 1.96 (49 in 25 cycles) | bench `+test=short`, 41d622f |
| about 48,000 instances before scan, window depth 4 to 16 | 51,146 at depth 4 | r08, c50b3c4 |
| core_clk 1.111 ns at SS, setup | +76.8 ps after placement, ideal clocks | r09, 41d622f |
| hold at SS and FF, 8 ps uncertainty | not run (no clock tree) | open |
| utilization about 54%, outline about 2:1 | 53.3%, 181.5 x 90.7 um core | r09, 41d622f |
| SLVT at most 32% of instances | 12.5% of cells | r09, 41d622f |
| signals on M1 to M7, M8 and M9 power only | set in the flow, not routed yet | open |
| static IR drop within 2.4% at power-virus power | not run | open |
| scan shift at 100 MHz, eight chains | all 8 chains shift their pattern (8,640 flops) | r10 on the r09 database, 1b746eb |
| no control output unknown after reset (Icarus) | none unknown, 6,121 checks | r10, 1b746eb |

## Closed and open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the full RTL, the testbench with its
reference model (twelve runs, all passing), mutants and coverage in CI, the
constraints for both modes, and the flow through placement with its checks.

Open, with the reason: clock tree, routing, GDS and the hand-off views (not yet
run); the full sign-off (`make signoff`, which needs the routed database); the
IR map; RTL freeze.
Each miss of a sign-off run stands in `signoff/pending` with its figure.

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
    make place         # synthesis, floorplan and placement (about 15 minutes)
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
