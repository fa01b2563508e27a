# VROB

The VROB is the element-group reorder and commit unit of a long-vector core.
It sits between rename and the eight vector lanes, holds 128 instructions of
up to 64 element groups each, commits up to eight groups per cycle in program
order, returns old physical registers to rename, holds fences and ordered
stores until older stores are acknowledged, and reports precise faults to the
scalar core. It is one flat ASAP7 block at 0.9 GHz (1.111 ns) with eight
register-file macros, full scan and a ring control port on its own clock.

<img src="runs/vrob_routed.png" alt="routed VROB" width="360">

The picture shows the routed design of run r18: the eight register files in
one row along the south edge, the logic above them, the signal wires on M2 to
M7.

## Status

**Release 1.0** is the database of run r18, signed off with
`signoff run signoff/vrob.toml --release` from commit 541792d: **SIGNOFF PASS**
(30 checks pass, four have nothing to judge), with every project check passing
on the same database. Run r18 was a `make signoff` from a clean clone of
6b84930, run with `VROB_CLOCK_NDR=0` at 6 threads, which the release commit
makes the defaults. Its flow scripts differ from the release commit's only in
the hold-buffer count of the tree step's report and in the shift constraints,
which the build does not read and the sign-off read from the release commit. It was stopped in
detailed routing by a process kill and continued by hand from its global route;
an uninterrupted repeat (run r19) matched it through three detailed-routing
passes and was stopped unfinished, so no single uninterrupted `make signoff`
of the release commit has run to the end. Later commits change documents, the
run record and a count in the tree step's report only.

The RTL is frozen (commit de4134a) and the outline with it: die
195.102 x 99.9 um (19,491 um2, a goal of the locked limits), core
190.782 x 95.58 um (18,235 um2). Run r18 built the design with the flow of
this release (scan enable timed in shift mode on every flop, chains restitched
along the clock tree, one clock buffer per macro clock pin) to GDS, applied
the routed ECO, and ran the whole sign-off in both modes at the slow, typical
and fast corners and the project's own checks. `runs/r18-closure.rst` has the
figures, the before-and-after tables and what was not done.

| target (the specification's) | measured | run, commit |
|---|---|---|
| sustained commit rate, at least 8 groups per cycle | 8.0 | bench `+test=workload`, r18, 541792d |
| lane report to freed register, at most 7 cycles | 5 (worst over all twelve runs) | bench, r18, 541792d |
| two retirements per cycle for short instructions | 1.96 (49 in 25 cycles) | bench `+test=short`, r18, 541792d |
| about 48,000 instances before scan, window depth 4 to 16 | 50,887 cells at depth 4 (46,810 logic cells, 8,640 flops) | sign-off size check, r18, 541792d |
| core_clk 1.111 ns, setup at SS with 5% OCV | +23.0 ps (func); shift +521.7 ps | sign-off, r18, 541792d |
| hold at every corner, 8 ps uncertainty | func SS +12.6, TT +9.7, FF +4.0 ps; shift FF +3.0 ps | sign-off and timing-report, r18, 541792d |
| scan shift at 100 MHz, eight chains | all 8,640 scan flops timed in both modes; 8 chains shift and capture | sign-off, timing-report, scan-shift-sim, scan-capture-sim, r18, 541792d |
| utilization about 54%, outline about 2:1 | 52.3% (floorplan check); outline 1.95:1 | check-floorplan, r18, 541792d |
| SLVT at most 32% of instances | 11.8% (6,531 of 55,443 cells) | check-floorplan, r18, 541792d |
| signals on M1 to M7, M8 and M9 power only | no signal wire above M7 | sign-off routing, r18, 541792d |
| static IR drop within 3% at 1.25 times the power virus (2.4% at the virus) | VDD 1.59%, VSS 1.71% at the virus (`+test=workload`); aim 1.6% met on VDD only | sign-off ir, r18, 541792d |
| DRC and LVS | 0 markers beyond those of stock blocks, LVS clean | sign-off, r18, 541792d |
| no control output unknown after reset (Icarus) | none unknown | fourstate-sim, r18, 541792d |
| coverage of lines and branches at least 90% | 100% of lines, 99.6% of branches | sign-off coverage, r18, 541792d |

Power in the workload run is 29.24 mW, of which 12.8 mW are the register
files' estimates. The macros have no characterized power, so the sign-off
reads a copy of their Liberty without the platform's placeholder power (`make
macro-libs`) and charges them the specification's 1.2 and 2.0 mW each. Power
and IR drop are therefore estimates, as the sign-off notes. Hold buffers fell
from 8,420 (r17's flow) to 3,667, and placed cells from 60,208 to 55,443.

## Closed and open

Closed: the specification and interface, the design review table, the two
Murphi models, the full RTL, the testbench with its reference model, mutants
and coverage in CI, the constraints of both modes with scan_en timed in shift
mode, the flow to GDS with the routed ECO, the IR map and hot-spot list, the
hand-off views in `views/`, the clock-tree, floorplan, bump, timing, scan
shift and scan capture checks, the four-state simulation, the integration
note (`doc/integration.rst`), the power and IR note (`doc/power.rst`) and the
release note (`doc/release.rst`).

Open:
- The VSS drop of 1.71% is above the specification's aim of 1.6% (the limit
  is 2.4%), with 13 hot spots in the macro row; no strap or via was added for
  them. VDD is at 1.59%.
- No IR map of the placed design exists: `make ir-placed` runs the sign-off's
  IR check on `3_place.odb`, which stops with "extraction found no routed
  net", since its power needs routed parasitics.
- The clock trunk has no non-default rule. Double spacing on the 557 trunk
  nets slowed detailed routing 2.7 times (run r18's record), so it is off
  (`VROB_CLOCK_NDR=1` turns it on).
- The largest class of hold buffers (about 1,450) serves input ports, whose
  minimum input delay of 0 counts from the mean clock arrival. Clocking the
  macros one tree level earlier was not tried.

Known weaknesses: two mutants survive (doc/testbench.rst gives why no legal
input shows them), the Murphi models are cut down (doc/models.rst), the scan
simulations use zero-delay cells and the capture run pulses both clocks
together, the DRC deck runs on 40 of the die's 200 windows as the sign-off
samples them, the LEF abstract blocks every layer over the whole block, and
the drop is analysed statically only.

## Hand-off

`views/` holds the LEF abstract, Liberty models at SS, TT and FF, the SDC of
both modes, the pin list in north-edge order, the scan-chain description and
the clock insertion delay, written by `make views` from the ECO's final
database. The sign-off holds them to the rebuilt ones (`[[rebuilt]]`). The
gate netlist (`vrob.v`), GDS and SPEF are written into `build/views` by the
same command but are not committed, for their size; rebuild them with
`make signoff` (which runs `make views`) from a clean checkout.

## Running the tests

The tools the project needs are the installed `signoff` command (the
project's sign-off, configured in `signoff/vrob.toml`), OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. `make model`
also needs the Debian package rumur, which it installs when missing.

    make test          # what CI runs: bench, coverage and mutants through signoff,
                       # the flow to global placement with its checks in both modes,
                       # the early constraint check, the floorplan and bump checks
    make bench         # the twelve bench runs alone through signoff
    make model         # the two Murphi models (outside CI, a few minutes)
    make place         # synthesis, floorplan and placement (about 15 minutes)
    make finish        # on to the clock tree, routing and GDS (about 1.5 hours more)
    make eco           # the routed ECO and its final database (about 20 minutes)
    make views         # hand-off views from the final database
    make timing-report scan-shift-sim scan-capture-sim fourstate-sim reports
    make signoff       # rebuild from a clean checkout at 6 threads, write the views,
                       # run the whole sign-off, the IR map and the project's own checks
    signoff run signoff/vrob.toml --release    # the release bars, after make signoff

The flow repeats exactly only at a fixed thread count, and the committed views
were built at 6 (`NUM_CORES`, the default of `make signoff`). Only
`SIGNOFF PASS` from `signoff run signoff/vrob.toml` is sign-off. Build outputs
go under `build/`.

## Documents

- `doc/spec.rst`: the plan, with floorplan, clocking, budgets and sizing
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/microarchitecture.rst`: how the RTL implements it
- `doc/testbench.rst`: the bench runs and what they check
- `doc/models.rst`: the Murphi models and what they found
- `doc/flow.rst`: the physical flow and its hooks
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: what the chip integrator needs
- `doc/power.rst`: power by group and unit, the grid, the drop and its hot spots
- `doc/release.rst`: the release note
- `runs/`: the run table and a record of each run that decided something
