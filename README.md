# VROB

The VROB is the element-group reorder and commit unit of a long-vector core.
It sits between rename and the eight vector lanes, holds 128 instructions of
up to 64 element groups each, commits up to eight groups per cycle in program
order, returns old physical registers to rename, holds fences and ordered
stores until older stores are acknowledged, and reports precise faults to the
scalar core. It is one flat ASAP7 block at 0.9 GHz (1.111 ns) with eight
register-file macros, full scan and a ring control port on its own clock.

<img src="runs/vrob_routed.png" alt="routed VROB" width="360">

The picture shows the routed design of run r21, which run r22 rebuilt
exactly: the eight register files in one row along the south edge, the logic
above them, the signal wires on M2 to M7.

## Status

**Release 1.0** is commit 94a77e3, built and signed off by run r22 from a
clean clone at 6 threads: an uninterrupted `make signoff
SIGNOFF_ARGS=--record` (3.5 hours) ended with **SIGNOFF PASS** (29 checks
pass, five have nothing to judge) and every project check passing, and
`signoff run signoff/vrob.toml --release` in the same checkout then ended with
**SIGNOFF PASS** (30 checks pass, four have nothing to judge). Later commits
change documents, the run record and the scan capture simulation, which was
run again on the release database. Run r22 repeated run r21 exactly: the nine
views equal, the record and the project's reports unchanged
(`runs/r22-release.rst`). Run r21 had built the same database from 4001638,
the commit that doubled the M8 and M9 mesh for IR drop, and failed only the
rebuilt check, since the views committed with it came from run r18's database.
The views were rewritten from r21's database in 422c87b.

Run r20, an uninterrupted `make signoff SIGNOFF_ARGS=--record` from a clean
clone of 9a59bac (the grid before the change), ended with **SIGNOFF PASS**
(29 checks pass, five have nothing to judge) and every project check passing,
and repeated run r18 exactly: the nine views equal, the record unchanged.

**Release 1.1**, the power job on the same outline, is under way and not yet
released. Run r23 built the flow of commit 602f9b2 at 6 threads, in stages
from one clean clone (its record says how), with clock gates on the register groups that hold in every cycle of
the power virus, and ended with **SIGNOFF PASS** (28 checks pass, the rest
have nothing to judge) and every project check passing
(`runs/r23-power.rst`). The block's own power (clock, registers and logic) in
`+test=workload` fell from 16.37 to 13.31 mW (-18.7%), the total from 29.24 to
26.18 mW, with setup at SS at +21.1 ps and hold met at every corner in both
modes. The SLVT-to-LVT swap in the routed ECO (c20bfed) came after r23's ECO.
A second ECO from r23's routed database with it (r23b) lowers the own power in
the project's report from 13.28 to 12.99 mW, and its sign-off also ended with
**SIGNOFF PASS**: 25.88 mW in all, 13.02 mW own (-20.5%). The views in
`views/` and `runs/signoff.csv` come from r23b's database. Release 1.1 still
needs `make signoff` and `--release` from a clean checkout.

The outline is frozen, and the RTL was frozen at commit de4134a for release
1.0. For release 1.1 the RTL changed only where the power report gave the
reason (4220e8e, clock gates). Die
195.102 x 99.9 um (19,491 um2, a goal of the locked limits), core
190.782 x 95.58 um (18,235 um2). `runs/r22-release.rst` has the verdicts of
the release runs, `runs/r21-release.rst` the figures of the grid change, and
`runs/r18-closure.rst` those of the shift timing and hold changes.

| target (the specification's) | measured | run, commit |
|---|---|---|
| sustained commit rate, at least 8 groups per cycle | 8.0 | bench `+test=workload`, r22, 94a77e3 |
| lane report to freed register, at most 7 cycles | 5 (worst over all twelve runs) | bench, r22, 94a77e3 |
| two retirements per cycle for short instructions | 1.96 (49 in 25 cycles) | bench `+test=short`, r22, 94a77e3 |
| about 48,000 instances before scan, window depth 4 to 16 | 50,887 cells at depth 4 (46,810 logic cells, 8,640 flops) | sign-off size check, r22, 94a77e3 |
| core_clk 1.111 ns, setup at SS with 5% OCV | +22.1 ps (func); shift +521.9 ps | sign-off, r22, 94a77e3 |
| hold at every corner, 8 ps uncertainty | func SS +11.9, TT +9.5, FF +4.6 ps; shift FF +4.1 ps | sign-off and timing-report, r22, 94a77e3 |
| scan shift at 100 MHz, eight chains | all 8,640 scan flops timed in both modes; 8 chains shift and capture | sign-off, timing-report, scan-shift-sim, scan-capture-sim, r22, 94a77e3 |
| utilization about 54%, outline about 2:1 | 52.3% (floorplan check); outline 1.95:1 | check-floorplan, r22, 94a77e3 |
| SLVT at most 32% of instances | 11.8% (6,531 of 55,443 cells) | check-floorplan, r22, 94a77e3 |
| signals on M1 to M7, M8 and M9 power only | no signal wire above M7 | sign-off routing, r22, 94a77e3 |
| static IR drop within 3% at 1.25 times the power virus (2.4% at the virus); aim 1.6% | VDD 1.28%, VSS 1.22% at the virus (`+test=workload`) | sign-off ir, r22, 94a77e3 |
| DRC and LVS | 0 markers beyond those of stock blocks, LVS clean | sign-off, r22, 94a77e3 |
| no control output unknown after reset (Icarus) | none unknown | fourstate-sim, r22, 94a77e3 |
| coverage of lines and branches at least 90% | 100% of lines, 99.6% of branches | sign-off coverage, r22, 94a77e3 |

Release 1.1 work, from run r23 (602f9b2's flow; the sign-off unless named):

| target | release 1.0 (r22, 94a77e3) | r23 (602f9b2) | r23b (c20bfed) |
|---|---|---|---|
| block's own power in `+test=workload`, aim 10% below 16.44 mW | 16.37 mW | 13.31 mW (-18.7%) | 13.02 mW (-20.5%) |
| total power with the macro estimates | 29.24 mW | 26.18 mW | 25.88 mW |
| setup at SS at least +20 ps | +22.1 ps | +21.1 ps | +21.1 ps |
| hold at every corner, both modes | worst +4.1 ps | worst +5.2 ps | worst +5.2 ps |
| static IR drop within 1.6% per rail at the virus | 1.28% | 1.19% | 1.17% |
| SLVT at most 32% (check-floorplan) | 11.8% | 11.3% | 1.7% |
| flops behind a clock gate (power report) | 5,513 of 8,640 | 7,483 of 8,640 | 7,483 of 8,640 |
| hold buffers (hold-classes) | 3,667 | 3,853 | 3,853 |
| placed cells | 55,443 | 54,406 | 54,406 |

Power in the workload run of release 1.0 is 29.24 mW, of which 12.8 mW are the register
files' estimates. The macros have no characterized power, so the sign-off
reads a copy of their Liberty without the platform's placeholder power (`make
macro-libs`) and charges them the specification's 1.2 and 2.0 mW each. Power
and IR drop are therefore estimates, as the sign-off notes. Hold buffers fell
from 8,420 (r17's flow) to 3,667 (r18), and placed cells from 60,208 to 55,443.

## Closed and open

Closed: the specification and interface, the design review table, the two
Murphi models, the full RTL, the testbench with its reference model, mutants
and coverage in CI, the constraints of both modes with scan_en timed in shift
mode, the flow to GDS with the routed ECO, the IR aim of 1.6% on both rails
(denser M8 and M9 mesh, grid variants in `runs/r21/ir_try.txt`), the IR map,
hot-spot list and placed-design estimate, the hand-off views in `views/`, the
clock-tree, floorplan, bump, timing, scan shift and scan capture checks, the
four-state simulation, the integration note (`doc/integration.rst`), the power
and IR note (`doc/power.rst`) and the release note (`doc/release.rst`).

Open:
- The IR map of the placed design is an estimate of the project's
  (`make ir-placed`), since the sign-off's ir check needs routed parasitics.
  It leaves out the 5.7 mW of cells added after placement.
- Release 1.1 is not released: it needs `make signoff SIGNOFF_ARGS=--record`
  and `--release` from a clean checkout of the final commit, the release note's
  section and the integration note's power figures.
- The clock trunk has no non-default rule. r18's rule stalled the router
  because it also doubled the Pad layer's spacing; the rule now doubles M4 to
  M7 only, but still took 2.3 times the CPU of the first routing pass with
  more violations on M4 (`runs/r23-power.rst`), so it is off
  (`VROB_CLOCK_NDR=1` turns it on).
- The largest class of hold buffers serves input ports, whose minimum input
  delay of 0 counts from the mean clock arrival: 2,048 in r23 against 1,453
  in release 1.0, since the gated groups moved the tree. Clocking the macros
  one level earlier and restitching by the derated tree took the macro-input
  and scan-hop classes from 396 and 973 to 142 and 611. Moving the port
  registers one level up is in the flow but off, its gain unproven.

Known weaknesses: two mutants survive in release 1.0 and three on the gated
RTL of release 1.1 (doc/testbench.rst gives why no legal input shows them), the Murphi models are cut down (doc/models.rst), the scan
simulations use zero-delay cells (the capture run pulses one clock per pattern
since a commit after the release), the DRC deck runs on 40 of the die's 200 windows as the sign-off
samples them, the LEF abstract blocks every layer over the whole block, the
channels between the macro pairs have no M7 straps, and the drop is analysed
statically only.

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
    make ir-placed     # IR estimate and map of the placed design, after make signoff
    make ir-try IR_TRY_MESH="1.6 3.4 10.0 2.0"   # the ir check on a grid variant of the routed database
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
