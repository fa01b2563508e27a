# VROB

The VROB is the element-group reorder and commit unit of a long-vector core.
It sits between rename and the eight vector lanes, holds 128 instructions of
up to 64 element groups each, commits up to eight groups per cycle in program
order, returns old physical registers to rename, holds fences and ordered
stores until older stores are acknowledged, and reports precise faults to the
scalar core. It is one flat ASAP7 block at 0.9 GHz (1.111 ns) with eight
register-file macros, full scan and a ring control port on its own clock.

<img src="runs/vrob_routed.png" alt="routed VROB" width="360">

The picture shows the routed design of run r17: the eight register files in
one row along the south edge, the logic above them, the signal wires on M2 to
M7.

## Status

The RTL is frozen (commit de4134a) and the outline with it: die
195.102 x 99.9 um (19,491 um2), core 190.782 x 95.58 um (18,235 um2). A
`make signoff` from a clean checkout (run r17, commit e84dfe4) builds the design
to GDS, applies the routed ECO and runs the whole sign-off in both modes at the
slow, typical and fast corners, then the project's own checks. The sign-off's verdict is **SIGNOFF PASS** (28 checks pass, five have nothing to judge), and every project check passes. `runs/r17-signoff.rst` has the figures.

| target (the specification's) | measured | run, commit |
|---|---|---|
| sustained commit rate, at least 8 groups per cycle | 8.0 | bench `+test=workload`, r17, e84dfe4 |
| lane report to freed register, at most 7 cycles | 5 (worst over all twelve runs) | bench, r17, e84dfe4 |
| two retirements per cycle for short instructions | 1.96 (49 in 25 cycles) | bench `+test=short`, r17, e84dfe4 |
| about 48,000 instances before scan, window depth 4 to 16 | 50,887 cells at depth 4 (46,810 logic cells, 8,640 flops) | sign-off size check, r17, e84dfe4 |
| core_clk 1.111 ns, setup at SS with 5% OCV | +13.8 ps (func); shift +512.5 ps | sign-off, r17, e84dfe4 |
| hold at every corner, 8 ps uncertainty | SS +13.6 ps, TT +10.1 ps, FF +4.3 ps | sign-off, r17, e84dfe4 |
| scan shift at 100 MHz, eight chains | all 8 chains shift (8,640 flops); shift setup +512.5 ps | scan-shift-sim and sign-off, r17, e84dfe4 |
| utilization about 54%, outline about 2:1 | 54.2% (floorplan check), 54.6% with taps (sign-off); outline 1.95:1 | check-floorplan, r17, e84dfe4 |
| SLVT at most 32% of instances | 10.8% (6,523 of 60,208 cells) | check-floorplan, r17, e84dfe4 |
| signals on M1 to M7, M8 and M9 power only | no signal wire above M7 | sign-off routing, r17, e84dfe4 |
| static IR drop within 3% at 1.25 times the power virus (2.4% at the virus) | VDD 1.71%, VSS 1.89% at the power virus (`+test=workload`), map in `runs/vrob_ir.png` | sign-off ir, r17, e84dfe4 |
| DRC and LVS | 0 markers beyond those of stock blocks, LVS clean | sign-off, r17, e84dfe4 |
| no control output unknown after reset (Icarus) | none unknown, 6,121 checks | fourstate-sim, r17, e84dfe4 |
| coverage of lines and branches at least 90% | 100% of lines, 99.6% of branches | sign-off coverage, r17, e84dfe4 |

Power in the workload run is 29.15 mW, of which 12.8 mW are the register files'
estimates. The macros have no characterized power, so the sign-off reads a
copy of their Liberty without the platform's placeholder power (`make
macro-libs`) and charges them the specification's 1.2 and 2.0 mW each. Power
and IR drop are therefore estimates, as the sign-off notes.

## Closed and open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`), the design
review table (`doc/design_review.rst`), the two Murphi models, the full RTL,
the testbench with its reference model (twelve runs), mutants and coverage in
CI, the constraints for both modes, the flow to GDS with the routed ECO, the
IR map, the clock-tree, floorplan, bump and scan checks, the four-state
simulation, RTL freeze and the outline.

Open: nothing in the sign-off (the pending list is empty). The hand-off package (abstract, timing models, pin order and IR note) is written by `make views` and `make ir-map` into `build/` but is not yet packaged or signed off as a release (`signoff run --release` has not been run). The DRC deck runs on a sample of 40 of the die's 200 windows, as the sign-off draws them, so the other windows are unchecked.

Known weaknesses: two mutants survive (doc/testbench.rst gives why no legal
input shows them), the Murphi models are cut down (doc/models.rst), the scan
simulation shifts only, with zero-delay cells and no capture, and no IR map was
made on a placed design before routing. The drop is analysed statically only.

## Running the tests

The tools the project needs are the installed `signoff` command (the
project's sign-off, configured in `signoff/vrob.toml`), OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. `make model`
also needs the Debian package rumur, which it installs when missing.

    make test          # what CI runs: bench, coverage and mutants through signoff,
                       # the flow to global placement, the early constraint check,
                       # the floorplan check and the bump check
    make bench         # the twelve bench runs alone through signoff
    make model         # the two Murphi models (outside CI, a few minutes)
    make place         # synthesis, floorplan and placement (about 10 minutes)
    make finish        # on to the clock tree, routing and GDS (about an hour more)
    make eco           # the routed ECO and its final database (about 15 minutes)
    make views         # hand-off views from the final database
    make scan-shift-sim fourstate-sim   # the project's own simulations
    make signoff       # rebuild from a clean checkout, run the whole sign-off, the
                       # IR map and the project's own checks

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
