# VROB

The VROB is the element-group reorder and commit unit of a long-vector core.
It sits between rename and the eight vector lanes, holds 128 instructions of
up to 64 element groups each, commits up to eight groups per cycle in program
order, returns old physical registers to rename, holds fences and ordered
stores until older stores are acknowledged, and reports precise faults to the
scalar core. It is one flat ASAP7 block at 1.0 GHz (1.000 ns), which also
serves the 0.9 GHz part at 1.111 ns, with eight register-file macros, full
scan and a ring control port on its own clock.

<img src="runs/vrob_routed.png" alt="routed VROB" width="360">

The picture shows the routed design of release 2.0 (run r34): the eight
register files in one row along the south edge, the logic above them, the
signal wires on M2 to M7.

## Status

**Release 2.0 is the current release**: commit 9f5d881, the 1.0 GHz grade
(`core_clk` at 1.000 ns at SS), which drops in for release 1.1 with the same
outline, pins, port budgets and modes and mends the allocator fault of releases
1.0 and 1.1 below. Run r34 built it at 8 threads (`runs/r34-release.rst`): the
flow from a clean clone of 7e0a05e, the ECO of 1dcc050 on its routed database
in a second clone, then `signoff run signoff/vrob.toml --record` on 9d52a71
ended with **SIGNOFF PASS** (30 checks pass, four have nothing to judge) with
every project check of `make signoff` passing, and `signoff run
signoff/vrob.toml --release` on 9f5d881 then ended with **SIGNOFF PASS** (31
checks pass, three have nothing to judge). A repeat of `make signoff` in one
piece from a clean clone of 9f5d881 at 8 threads, after the release, built the
same routed and final netlist and DEF byte for byte and the same committed
views, and its sign-off ended with **SIGNOFF PASS** (30 pass, with lock,
frozen, antenna and levels having nothing to judge there, record 19 of 19);
`make signoff` exited with status 0, every project check passing. The commits
after 9f5d881 change only documents and the run record.

**Known fault in releases 1.0 and 1.1, mended in release 2.0.** Both can give
out an entry whose old tags are still being returned. When the unit is full
through the release pointer and every instruction in flight retires while
the entry at the release pointer still owes old tags (the head exactly 128
entries ahead of the release pointer), the allocator counts 0 entries in
use: `STATUS[7:0]` reads 0, `dispatch_ready` rises, and the next dispatch
takes that entry, so its remaining old tags are never returned and the new
instruction's tags are returned twice. It needs full-rate dispatch of
instructions with many old tags and few groups (the bench's lap phase holds
back a few lane reports and delivers them together), or, by the same count,
a flush while the unit is full through the release pointer. Release 2.0 has
the mend (7e0a05e) and a bench run that fails without it; no 0.9 GHz release
carries it, and release 2.0 serves the 0.9 GHz part too (`doc/release.rst`,
Known fault in releases 1.0 and 1.1).

**Release 1.1** is commit d8d6cfd, built and signed off by run r24 from a
clean clone at 6 threads: an uninterrupted `make signoff
SIGNOFF_ARGS=--record` (3 hours 21 minutes) ended with **SIGNOFF PASS** and
every project check passing, and `signoff run signoff/vrob.toml --release`
then ended with **SIGNOFF PASS** (`runs/r24-release.rst`). It lowered the
block's own power in `+test=workload` from 16.37 to 13.02 mW (-20.5%) with
clock gates, the macros clocked one tree level early and a Vt swap in the
routed ECO. **Release 1.0** is commit 94a77e3, built and signed off by run
r22 in the same way (`runs/r22-release.rst`). Both stay buildable from their
commits, at 6 threads.

The outline is frozen: die 195.102 x 99.9 um (19,491 um2, a goal of the
locked limits), core 190.782 x 95.58 um (18,235 um2). `doc/release.rst` has
the three releases, with before-and-after tables.

| target (the specification's) | release 2.0: measured | run, commit | release 1.1 (r24, d8d6cfd) | release 1.0 (r22, 94a77e3) |
|---|---|---|---|---|
| sustained commit rate, at least 8 groups per cycle | 8.0 | bench `+test=workload`, r34, 9d52a71 | 8.0 | 8.0 |
| lane report to freed register, at most 7 cycles | 5 (worst over all twelve runs) | bench, r34, 9d52a71 | 5 | 5 |
| two retirements per cycle for short instructions | 1.96 (49 in 25 cycles) | bench `+test=short`, r34, 9d52a71 | 1.96 | 1.96 |
| about 48,000 instances before scan, window depth 4 to 16 | 52,760 synthesized cells at depth 4 (8,380 flops); 48,662 without buffers and ties | sign-off size check, r34, 9d52a71 | 49,405 (8,640 flops) | 50,887 |
| core_clk at 1.000 ns (release 2.0) or 1.111 ns (1.x), setup at SS with 5% OCV; kept: aim +10 ps at 1.000 ns, +20 ps at 1.111 ns | +16.5 ps (func); shift +334.2 ps | sign-off, r34, 9d52a71 | at 1.111 ns: +21.1 ps; shift +548.8 ps | at 1.111 ns: +22.1 ps; shift +521.9 ps |
| hold at every corner, 8 ps uncertainty | +8.3 / +6.5 / +4.9 ps at SS / TT / FF, both modes | sign-off, r34, 9d52a71 | +23.0 / +13.2 / +5.2 ps | worst +4.1 ps (shift FF) |
| scan shift at 100 MHz, eight chains | all 8,380 scan flops timed in both modes; 8 chains shift and capture | sign-off, timing-report, scan-shift-sim, scan-capture-sim, r34, 9d52a71 | all 8,640 timed | the same |
| utilization about 54%, outline about 2:1 | 52.6% (floorplan check); outline 1.95:1 | check-floorplan, r34, 9d52a71 | 51.7% | 52.3% |
| SLVT at most 32% of instances | 1.5% (854 of 57,371 cells) | check-floorplan, r34, 9d52a71 | 1.7% | 11.8% |
| signals on M1 to M7, M8 and M9 power only | no signal wire above M7 | sign-off routing, r34, 9d52a71 | the same | the same |
| static IR drop within 3% at 1.25 times the power virus (2.4% at the virus); aim 1.6% | VDD 1.07%, VSS 1.20% at the virus (`+test=workload`) | sign-off ir, r34, 9d52a71 | VDD 1.08%, VSS 1.17% | VDD 1.28%, VSS 1.22% |
| power: the block's own at least 10% below 16.44 mW (release 1.1 aim, at 1.111 ns) | 15.19 mW own (+16.7% against release 1.1, at 11% more clock rate); 28.09 mW with the macro estimates | sign-off power, power-report, r34, 9d52a71 | 13.02 mW own; 25.88 mW | 16.37 mW own; 29.24 mW |
| DRC and LVS | 0 markers beyond those of stock blocks, LVS clean | sign-off, r34, 9d52a71 | the same | the same |
| no control output unknown after reset (Icarus) | none unknown | fourstate-sim, r34, 9d52a71 | the same | the same |
| coverage of lines and branches at least 90% | 100% of lines, 99.6% of branches | sign-off coverage, r34, 9d52a71 | the same | the same |

The macros have no characterized power, so the sign-off reads a copy of
their Liberty without the platform's placeholder power (`make macro-libs`) and
charges them the specification's 1.2 and 2.0 mW each, 12.8 mW in all. Power
and IR drop are therefore estimates, as the sign-off notes. Under the
project's own long test (`make power-report-bench`, not the sign-off's
activity) the block's own power fell from 11.42 to 7.58 mW in release 1.1.

## Closed and open

Closed: the specification and interface, the design review table, the two
Murphi models, the full RTL, the testbench with its reference model, mutants
and coverage in CI, the constraints of both modes with scan_en timed in shift
mode, the flow to GDS with the routed ECO, the IR aim of 1.6% on both rails,
the IR map, hot-spot list and placed-design estimate, the hand-off views in
`views/`, the clock-tree, floorplan, bump, timing, scan shift and scan
capture checks, the four-state simulation, the integration note
(`doc/integration.rst`), the power and IR note (`doc/power.rst`) and the
release note (`doc/release.rst`).

Closed for release 2.0, each with its run record:
- The allocator orders the head and the release pointer over their whole
  range (7e0a05e). The bench's lap phase (`+test=window`, 9363265) brings the
  head exactly 128 entries ahead of the release pointer while that entry owes
  tags; it fails on the line of releases 1.0 and 1.1, and the sign-off plants
  that line as a fault and sees the bench fail (r34).
- The grade's RTL: each lane's oldest report in its own register (2901ea6),
  a compare of the lowest faulting group in every entry and a commit point
  copy per window slot (ae46d24); the bench's additions for the grade
  (89dba43, 445d2b4); equivalence proofs outside CI (`make
  prove-lane-buffer prove-point-copies prove-lowest-per-entry`).
- Repair margins of 90, 25 and 25 ps at placement, after the tree and on the
  global routes (3af1307, `runs/r31-freeze-trials.rst`); a routed ECO that
  repairs setup by sizing and times its extracted reroute (7901c01,
  `runs/r32-eco-margin.rst`), extracts in a session of its own (2191f9b),
  and splits a routed net over its slew limit in a second round (1dcc050,
  `runs/r34-release.rst`).
- The interface's gaps on free entries, offers, ring ready, dispatch during a
  ring reset, register reads and a fence's own fault, and the
  specification's macro clocks (21454b8).
- The release 2.0 database timed at 1.111 ns for the 0.9 GHz part (`make
  timing-families FAMILY_PERIOD_PS=1111` on r34's sign-off database, setup at
  SS): +127.5 ps on `core_clk` paths and +40.8 ps on the paths bound by
  `set_max_delay`, which keep their 1000 ps, with no failing endpoint. Hold
  does not depend on the period.

Open:
- The block's own power at 1.000 ns is 15.19 mW, 16.7% above release 1.1's
  13.02 mW at 1.111 ns (`runs/r34/power.txt`); 11% is the clock rate, and the
  rest is mostly the lane's second row, which loads in every cycle of the
  virus (review row R2).
- The release's own runs were not one `make signoff`: r34 ran the flow at
  7e0a05e, the ECO at 1dcc050 and the sign-off at 9d52a71 and 9f5d881. The
  repeat in one piece on 9f5d881 matched them byte for byte and passed
  (`runs/r34-release.rst`), but it ran after the release.
- The lock holds no bench, so the bench of release 2.0 is the committed one
  and not a locked copy.
- The clock trunk has no non-default rule. r18's rule stalled the router
  because it also doubled the Pad layer's spacing. With double spacing on M4
  to M7 only, the first routing pass took 2.3 times the CPU with more
  violations on M4 (`runs/r23-power.rst`). With it on M5 to M7 only, the first
  pass left about as many violations as without a rule but took 1.7 times the
  CPU, the second pass ran three times slower and was stopped, and global
  route moved most of the trunk down to M4 (`runs/r24-release.rst`). The rule
  is off (`VROB_CLOCK_NDR=1` turns it on), and clock power and coupling with
  it were not measured.
- The largest class of hold buffers serves input ports, whose minimum input
  delay of 0 counts from the mean clock arrival (1,708 in release 2.0,
  2,048 in release 1.1). Moving the port registers one level up is in the
  flow but off, its gain unproven.
- The IR map of the placed design is an estimate of the project's
  (`make ir-placed`), since the sign-off's ir check needs routed parasitics.

Known weaknesses: three mutants survive in the sign-off's default draw and two
in each of the `--seed 2` and `--seed 3` draws (`doc/testbench.rst` gives why
no legal input shows them; none lies in new RTL), the reset-edge check covers
rising clock edges only, the lap phase's mixed traffic reaches the state it
aims at in no cycle of its draw, the bench drives no flush while the unit is
full through the release pointer and runs at window depth 4 only, the Murphi
models are cut down (`doc/models.rst`), the scan simulations use zero-delay
cells, the DRC deck runs on 40 of the die's 200 windows as the sign-off
samples them, the LEF abstract blocks every layer over the whole block, the
channels between the macro pairs have no M7 straps, and the drop is analysed
statically only. Resistance-aware layer assignment (r33) and useful skew
(r30) stay off.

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
with OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. The proofs
also need SymbiYosys with yices. `make model`
also needs the Debian package rumur, which it installs when missing.

    make test          # what CI runs: bench, coverage and mutants through signoff,
                       # the flow to global placement with its checks in both modes,
                       # the early constraint check, the floorplan and bump checks
    make bench         # the twelve bench runs alone through signoff
    make model         # the two Murphi models (outside CI, a few minutes)
    make prove-lane-buffer prove-point-copies prove-lowest-per-entry
                       # equivalence proofs with SymbiYosys (outside CI, about 9 to 17 minutes)
    make place         # synthesis, floorplan and placement (about 15 minutes)
    make finish        # on to the clock tree, routing and GDS (about 40 minutes more at 8 threads)
    make eco           # the routed ECO and its final database (about 25 to 40 minutes at 8 threads)
    make views         # hand-off views from the final database
    make timing-report scan-shift-sim scan-capture-sim fourstate-sim reports
    make ir-placed     # IR estimate and map of the placed design, after make signoff
    make ir-try IR_TRY_MESH="1.6 3.4 10.0 2.0"   # the ir check on a grid variant of the routed database
    make signoff       # rebuild from a clean checkout at 8 threads, write the views,
                       # run the whole sign-off, the IR map and the project's own checks
    signoff run signoff/vrob.toml --release    # the release bars, after make signoff

The flow repeats exactly only at a fixed thread count, and the committed views
were built at 8 (`NUM_CORES`, the default of `make signoff`; releases 1.0 and
1.1 were built at 6). Only `SIGNOFF PASS` from `signoff run signoff/vrob.toml`
is sign-off. Build outputs go under `build/`.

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
