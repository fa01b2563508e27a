# VROB

The VROB is the element-group reorder and commit unit of a long-vector core.
It sits between rename and the eight vector lanes, holds 128 instructions of
up to 64 element groups each, commits up to eight groups per cycle in program
order, returns old physical registers to rename, holds fences and ordered
stores until older stores are acknowledged, and reports precise faults to the
scalar core. It is one flat ASAP7 block at 0.9 GHz (1.111 ns) with eight
register-file macros, full scan and a ring control port on its own clock.

<img src="runs/vrob_routed.png" alt="routed VROB" width="360">

The picture shows the routed design of release 1.1 (run r24, equal to r23b):
the eight register files in one row along the south edge, the logic above
them, the signal wires on M2 to M7.

## Status

**Main is in progress** toward release 2.0, a 1.0 GHz grade of the block
(`core_clk` at 1.000 ns at SS) that drops in for release 1.1 with the same
outline, pins, port budgets and modes. **Release 1.1 is the current release.**
On main, the specification, `design.json`, the constraints and the flow give
1.000 ns, so `make signoff` on main builds and judges the 1.0 GHz grade, which
is not closed yet. The figures in the table below are those of the releases,
at 1.111 ns. The work on the grade is recorded in `runs/` from run r25 on.

**Known fault in releases 1.0 and 1.1.** Both can give out an entry whose old
tags are still being returned. When the unit is full through the release
pointer and every instruction in flight retires while the entry at the
release pointer still owes old tags (the head exactly 128 entries ahead of
the release pointer), the allocator counts 0 entries in use: `STATUS[7:0]`
reads 0, `dispatch_ready` rises, and the next dispatch takes that entry, so
its remaining old tags are never returned and the new instruction's tags are
returned twice. It needs full-rate dispatch of instructions with many old
tags and few groups (the bench's lap phase holds back a few lane reports and
delivers them together), or, by the same count, a flush while the unit is
full through the release pointer. Main mends it from commit 7e0a05e; no
release carries the mend yet (`doc/release.rst`, Known fault in releases 1.0
and 1.1).

**Release 1.1** is commit d8d6cfd, built and signed off by run r24 from a
clean clone at 6 threads: an uninterrupted `make signoff
SIGNOFF_ARGS=--record` (3 hours 21 minutes) ended with **SIGNOFF PASS** (29 checks
pass, five have nothing to judge) and every project check passing, and
`signoff run signoff/vrob.toml --release` in the same checkout then ended with
**SIGNOFF PASS** (30 checks pass, four have nothing to judge) (`runs/r24-release.rst`). It lowers the block's own
power (clock, registers and logic) in `+test=workload` from 16.37 to
13.02 mW (-20.5%) on the outline of release 1.0, with clock gates on the
register groups that hold in every cycle of the power virus, the macros
clocked one tree level early, and SLVT cells swapped to LVT in the routed
ECO. The function is release 1.0's, judged by the same locked testbench.
The commits after it up to e2cd1a2 change only documents and the run record;
from c7a373c on, main carries the 1.0 GHz work.

**Release 1.0** is commit 94a77e3, built and signed off by run r22 in the
same way (`runs/r22-release.rst`): both runs ended with **SIGNOFF PASS**. Its
commit, run record and views stay buildable from that commit.

The outline is frozen: die 195.102 x 99.9 um (19,491 um2, a goal of the
locked limits), core 190.782 x 95.58 um (18,235 um2). The RTL was frozen at
commit de4134a for release 1.0, and for release 1.1 it changed only where
the power report gave the reason (4220e8e, clock gates). `doc/release.rst`
has both releases, with before-and-after tables for 1.1.

| target (the specification's) | release 1.1: measured | run, commit | release 1.0 (r22, 94a77e3) | 1.0 GHz trial r33 (7901c01, not a release) |
|---|---|---|---|---|
| sustained commit rate, at least 8 groups per cycle | 8.0 | bench `+test=workload`, r24, d8d6cfd | 8.0 | 8.0 |
| lane report to freed register, at most 7 cycles | 5 (worst over all twelve runs) | bench, r24, d8d6cfd | 5 | 5 |
| two retirements per cycle for short instructions | 1.96 (49 in 25 cycles) | bench `+test=short`, r24, d8d6cfd | 1.96 | 1.96 |
| about 48,000 instances before scan, window depth 4 to 16 | 49,405 cells at depth 4 (45,585 logic cells, 8,640 flops) | sign-off size check, r24, d8d6cfd | 50,887 | 52,744 cells (8,380 flops) |
| core_clk 1.111 ns, setup at SS with 5% OCV, at least +20 ps kept | +21.1 ps (func); shift +548.8 ps | sign-off, r24, d8d6cfd | +22.1 ps; shift +521.9 ps | at 1.000 ns: +16.6 ps (func), aim +10; shift +313.8 ps |
| hold at every corner, 8 ps uncertainty | func and shift SS +23.0, TT +13.2, FF +5.2 ps | sign-off, r24, d8d6cfd | worst +4.1 ps (shift FF) | +13.4 / +8.3 / +4.6 ps at SS / TT / FF, both modes |
| scan shift at 100 MHz, eight chains | all 8,640 scan flops timed in both modes; 8 chains shift and capture | sign-off, timing-report, scan-shift-sim, scan-capture-sim, r24, d8d6cfd | the same | all 8,380 timed; 8 chains shift and capture |
| utilization about 54%, outline about 2:1 | 51.7% (floorplan check); outline 1.95:1 | check-floorplan, r24, d8d6cfd | 52.3% | 52.6%; the same outline |
| SLVT at most 32% of instances | 1.7% (918 of 54,406 cells) | check-floorplan, r24, d8d6cfd | 11.8% | 1.5% (858 of 57,326) |
| signals on M1 to M7, M8 and M9 power only | no signal wire above M7 | sign-off routing, r24, d8d6cfd | the same | the same |
| static IR drop within 3% at 1.25 times the power virus (2.4% at the virus); aim 1.6% | VDD 1.08%, VSS 1.17% at the virus (`+test=workload`) | sign-off ir, r24, d8d6cfd | VDD 1.28%, VSS 1.22% | VDD 1.15%, VSS 1.23% |
| power: the block's own at least 10% below 16.44 mW (release 1.1 aim) | 13.02 mW (-20.5% against r22's 16.37); 25.88 mW with the macro estimates | sign-off power, r24, d8d6cfd | 16.37 mW; 29.24 mW | 15.27 mW own (+17% against 1.1 at 11% more clock rate); 28.15 mW |
| DRC and LVS | 0 markers beyond those of stock blocks, LVS clean | sign-off, r24, d8d6cfd | the same | fail: 1,641 spacing markers and 6 missing shapes, from the ECO's extraction; with 2191f9b the ECO run again passed DRC and LVS (r33) |
| no control output unknown after reset (Icarus) | none unknown | fourstate-sim, r24, d8d6cfd | the same | none unknown |
| coverage of lines and branches at least 90% | 100% of lines, 99.6% of branches | sign-off coverage, r24, d8d6cfd | the same | 100%, 99.6% |

The macros have no characterized power, so the sign-off reads a copy of
their Liberty without the platform's placeholder power (`make macro-libs`) and
charges them the specification's 1.2 and 2.0 mW each, 12.8 mW in all. Power
and IR drop are therefore estimates, as the sign-off notes. Under the
project's own long test (`make power-report-bench`, not the sign-off's
activity) the block's own power fell from 11.42 to 7.58 mW.

## Closed and open

Closed: the specification and interface, the design review table, the two
Murphi models, the full RTL, the testbench with its reference model, mutants
and coverage in CI, the constraints of both modes with scan_en timed in shift
mode, the flow to GDS with the routed ECO, the IR aim of 1.6% on both rails,
the IR map, hot-spot list and placed-design estimate, the hand-off views in
`views/`, the clock-tree, floorplan, bump, timing, scan shift and scan
capture checks, the four-state simulation, the integration note
(`doc/integration.rst`), the power and IR note (`doc/power.rst`), the release
note (`doc/release.rst`), and for release 1.1 the power report by group, unit,
tree level and buffer class, the clock gates, the macro and scan-hop hold
classes, the Vt swap and the power aim.

Open, for releases 1.0 and 1.1:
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
  delay of 0 counts from the mean clock arrival: 2,048 in release 1.1 against
  1,453 in release 1.0, since the gated groups moved the tree. Moving the port
  registers one level up is in the flow but off, its gain unproven.
- The IR map of the placed design is an estimate of the project's
  (`make ir-placed`), since the sign-off's ir check needs routed parasitics.

Known weaknesses: three mutants survive on the gated RTL of release 1.1 (two
in release 1.0; doc/testbench.rst gives why no legal input shows them), the
Murphi models are cut down (doc/models.rst), the scan simulations use
zero-delay cells, the DRC deck runs on 40 of the die's 200 windows as the
sign-off samples them, the LEF abstract blocks every layer over the whole
block, the channels between the macro pairs have no M7 straps, and the drop
is analysed statically only. In the routed ECO of releases 1.0 and 1.1, the
Vt swap's own worst-slack reading fell to -439.2 ps after the swaps while the
same session's timing report and the sign-off give +21.1 ps, so 31 swaps were
undone on a false reading (`runs/r24-release.rst`). The cause, a stale entry
in OpenSTA's incremental worst slack after `replace_cell`, was found for the
1.0 GHz work, and main's guard now reads a path search (1896313).

### Release 2.0, the 1.0 GHz grade (in progress on main)

**The grade's RTL and bench are frozen at commit 445d2b4**: the RTL of
ae46d24 and the bench with its additions for the grade. The bench is to be
locked at that commit before release 2.0 is built.

Closed on main, each with its run record:
- The baseline: release 1.1's routed database timed at 1.000 ns reads WNS
  -89.9 ps over 1,420 endpoints, with its path families (`make
  timing-families`, `runs/r25-baseline.rst`).
- The specification's clock, budget and reset tables at 1.000 ns, and the
  reviews of the 1.0 GHz plan (G1 to G4), the lane buffer change (R1 to R6)
  and the freeze changes (F1 to F5) in `doc/design_review.rst`.
- The RTL: each lane's oldest report in its own register (2901ea6), the
  shift of every window slot ahead of the head select, a compare of the
  lowest faulting group in every entry, and a commit point copy per window
  slot (ae46d24). The bench passes at 1.000 ns (8.0 groups a cycle, 5 cycles,
  1.96 retirements). Coverage passes (100% of lines, 99.6% of branches), and
  mutants pass in three draws (29/30 and 18/20, 28/30 and 20/20, 28/30 and
  20/20) with no survivor in the new RTL (`doc/testbench.rst`).
- The bench's additions (89dba43, 445d2b4): `lane_ready` against the held
  reports in every cycle, inputs at their budgets after the edge, faults in
  every entry, and two faulting reports in one cycle on every lane pair.
  They catch the two survivors that `signoff/pending` held, which is now
  empty.
- Equivalence proofs of the lane buffer against release 1.1's and of both
  freeze changes, outside CI (`make prove-lane-buffer prove-point-copies
  prove-lowest-per-entry`).
- Repair margins of 90, 25 and 25 ps at placement, after the tree and on the
  global routes (3af1307): +93.6 ps placed, +30.5 ps after the tree and
  +26.0 ps after the global-route repair (`runs/r31-freeze-trials.rst`).
- The routed ECO's setup margin now holds after its reroute (7901c01): it
  repairs by sizing and Vt swaps only and times the extracted result
  (`runs/r32-eco-margin.rst`).
- The routed trial of the freeze (run r33, `runs/r33-routed-freeze.rst`,
  checkout at 7901c01, 6 threads): detailed route with 0 violations, setup at
  SS **+16.6 ps** in func mode (shift +313.8 ps), hold +13.4 / +8.3 / +4.6 ps
  at SS / TT / FF in both modes, port skew 26.1 ps (limit 50), SLVT 1.5%,
  57,326 cells at 52.6% utilization, IR VDD 1.15% and VSS 1.23%, power
  28.15 mW in all and 15.27 mW of the block's own (release 1.1: 25.88 and
  13.02 mW). Gatesim, the bench, coverage, mutants, clock-tree, timing
  report, scan shift and capture and four-state checks passed on it.

Open:
- The routed trial r33 ended with **SIGNOFF FAIL**: the routing, DRC and
  LVS checks failed because the ECO's in-session extraction dropped the
  router's patch rectangles (93,468 down to 5). Commit 2191f9b extracts in a
  session of its own and keeps them. With it, the trial's ECO run again
  passed routing, DRC, LVS, slack, parasitics, corners and electrical
  (setup +16.6 ps), but the full sign-off was not run again on it. The
  rebuilt and record checks compare with release 1.1's views and record, as
  a new grade must until its release.
- The block's own power is 17% above release 1.1's (15.27 against
  13.02 mW), of which 11% is the clock rate; the rest is mostly the lane's
  second row, which loads in every cycle of the virus (review row R2).
- Resistance-aware layer assignment was routed (D2 of r33): it gave 2.4%
  more vias and 3.6 ps less setup than without, so it stays off. Useful skew
  (run r30) stays off too.
- Release 2.0 itself: locking the bench at 445d2b4, a clean `make signoff
  SIGNOFF_ARGS=--record` and `--release`, the views, the integration and
  release notes, and the 2.0 database timed at 1.111 ns.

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
                       # equivalence proofs with SymbiYosys (outside CI, about 17 minutes)
    make place         # synthesis, floorplan and placement (about 15 minutes)
    make finish        # on to the clock tree, routing and GDS (about 1.5 hours more)
    make eco           # the routed ECO and its final database (about 55 minutes at 6 threads)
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
