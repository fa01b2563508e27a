VROB testbench
==============

The testbench ``vrob_tb`` (``tb/vrob_tb.sv``) drives the VROB at its ports
and checks every output in every cycle against the reference model
``vrob_model`` (``tb/vrob_model.sv``). Both are written from the port-level
specification (VROB interface) and look at nothing inside the design. The
design stands once, as ``dut``, with its own parameters. The bench keeps the
head-window depth it assumes in one localparam, ``WINDOW_DEPTH`` (4), which
it passes to the model.

Each run is chosen with ``+test=NAME``. The bench generates all of its
traffic itself, with its own random number generator seeded by ``+seed``
(default 1), so a run draws the same traffic in every simulator. It reads no
file and writes none.

Timing of a cycle
-----------------

The core clock runs at the period given by ``+period_ns`` and the ring clock
at 5.0 ns, with unrelated phases. The sign-off passes the period of the first
clock in ``design.json`` (1.000 ns). Without the plusarg the bench uses
1.111 ns, the period of the 0.9 GHz part. The core clock is high for the first
half of its period, rounded to 1 ps.

The bench decides every input 0.1 ns after a rising edge of its clock, and the
value reaches the pin at the input's budget from the table in VROB
specification, Timing budgets. The budgets are given in ps and are the same
for both grades, so the bench takes them as ns and does not scale them with
``+period_ns``. A budget within 20 ps of the falling edge of the core clock is
moved to 20 ps after that edge. A register clocked on the wrong edge then
takes the previous cycle's value and fails the comparison.

=========================================  ========  ===========  ===========
inputs                                     budget    at 1.000 ns  at 1.111 ns
=========================================  ========  ===========  ===========
``dispatch_*``                             500 ps    0.520 ns     0.500 ns
``store_ack_valid``, ``scalar_flush``      550 ps    0.550 ns     0.576 ns
``lane_*``                                 610 ps    0.610 ns     0.610 ns
``ring_req_*``, on ``ring_clk``            2000 ps   2.000 ns     2.000 ns
=========================================  ========  ===========  ===========

``scan_en`` and ``scan_in`` stay at 0. Every output is sampled 0.1 ns before
the next rising edge of its clock, which is 0.900 ns after the edge at
1.000 ns and 4.900 ns after a ``ring_clk`` edge, and the model judges the
cycle at that point. RTL and netlist runs therefore see the same values. The
reset pins are asynchronous. Their edges are placed at least 30 ps away from
the rising edges of both clocks, again so that RTL and netlist agree, and a
run fails with ``ERROR`` if a reset pin changes closer to an edge than that.

Both resets are low from time zero for 30 ns, the core reset's minimum,
and the model judges no output before a reset has acted. A netlist run that
starts from a random state is therefore checked only from that point on.

What the model checks
---------------------

In each core cycle the model first judges the outputs, using only the inputs
of earlier cycles, and then takes in the transfers of the cycle: the
accepted dispatch, the accepted lane reports, the store acknowledge and the
flush. The ring side is judged in the same way on ``ring_clk``. Any mismatch
prints a line starting with ``ERROR`` with both cycle numbers and the time.
After eight errors the run stops with ``BENCH FAIL``.

===================================  ==============================================================
port                                 rule checked in every cycle
===================================  ==============================================================
``commit_*``                         Slot 1 is never valid without slot 0. Entries retire in
                                     dispatch order with the dispatched destination and class.
                                     An entry retires only after every group has reported, with no
                                     fault, and never while a precise fault is reported. A fence,
                                     and an ordered store with groups, retires only in slot 0 and
                                     only with the store count at zero. A store retires only with
                                     room in the count. The groups of the retired entries fit eight
                                     groups a cycle over the head and the entry after it.
``release_*``                        Every tag is owed by an entry that was releasable in an
                                     earlier cycle, and each tag comes once. A tag of a discarded
                                     entry is never returned. Tag 0 meets the release bound below.
``scalar_*``                         A fault is raised only for the head, once commit has reached a
                                     faulted group, with entry, pc, vl and vtype as dispatched and
                                     vstart and cause from the lowest faulting group. It is held
                                     until ``scalar_flush`` and is low in the cycle after it. A
                                     faulting store that is counted obeys the count rules. While
                                     ``scalar_valid`` is low, the other scalar outputs keep the
                                     values of the last report since the last core reset.
``dispatch_ready``,                  The entry is 0 after reset, runs in order, wraps at 127, and is
``dispatch_entry``                   the faulting entry after a flush. Ready is never high for an
                                     entry still in use, while ``HOLD`` is set or while
                                     ``scalar_valid`` is high.
``lane_ready``                       High whenever no conflicting report has been accepted since
                                     the lanes were last idle for 16 cycles. Compared with the
                                     reports held in each lane in every cycle (below).
``ring_*``                           One request at a time. A response lasts exactly one ring
                                     cycle and only answers a request in flight. Unknown register
                                     numbers and writes to read-only registers get an error. Read
                                     data is zero for a write or an error. Register values are
                                     checked against the ports (below).
all of them during a reset           ``commit_valid``, ``release_valid``, ``scalar_valid``,
                                     ``dispatch_ready`` and ``lane_ready`` are low from 3 core
                                     cycles after ``core_rst_n`` falls. ``ring_rsp_valid`` and
                                     ``ring_req_ready`` are low from 3 ring cycles after
                                     ``ring_rst_n`` falls. ``ring_req_ready`` is low during a core
                                     reset. A ring request in flight gets an error response when
                                     the core alone is reset, and no response when the ring is.
===================================  ==============================================================

The model also watches for a unit that stops making progress. It fails a run
when the head could retire or report its fault for 64 cycles and has not,
when tags are owed by releasable entries and none is released for 32 cycles,
when ``dispatch_ready`` stays low for more than 9 cycles with the next entry
free and nothing holding it, when a ring request gets no response within 64
ring cycles, and when ``ring_req_ready`` stays low for 8 ring cycles with
nothing in flight. At the end of a run every entry must have retired and
returned all of its tags. A watchdog ends a run that outlives its expected
length by a wide margin.

Release bound
~~~~~~~~~~~~~

The bound of VROB interface, Release bound, is checked for every report that
is the last of its entry, finds the entry and every older one unable to
fault, and finds the entry within ``WINDOW_DEPTH - 1`` entries of the head.
Tag 0 of that entry must then be on the release port at most 7 cycles after
the report was accepted at the lane pins. The bench cannot see which reports
the VROB stalls, so it applies the bound only to reports accepted while no
cycle has had reports for two even entries, two odd entries or two faults
since the lanes were last idle for 16 cycles. The worst case over the run is
printed as ``FIGURE report_to_release_cycles``.

Lane ready
~~~~~~~~~~

For each lane the model keeps the lowest and the highest number of accepted
reports that the lane buffer can still hold, from ``lane_valid`` and
``lane_ready`` alone. It compares ``lane_ready`` in every cycle, whether the
lane offers a report or not. A report counts as held from the cycle after
the one in which it was accepted. The micro-architecture (VROB
micro-architecture, Lane input and Precise merge) fixes the level exactly in
these cases:

=========================================  =======================================
case                                       ``lane_ready``
=========================================  =======================================
no report held in the cycle before         high
two reports held in the cycle before       low, because at most the oldest report
                                           leaves a lane buffer in a cycle
second cycle after ``scalar_flush``        high, because the flush is registered
                                           and clears the lane buffers at the
                                           next edge
=========================================  =======================================

A lane that holds one report may show either level, since the VROB chooses
when to take the report (VROB interface, Lane reports). In every case the
model also checks that ``lane_ready`` is never low for more than 17 cycles in
a row, because every accepted report is taken within 16 cycles. The count of
a lane is unknown from a core reset until its ``lane_ready`` is first seen
high.

In the cycle of the internal flush the model counts the lanes whose count it
knows exactly. The end of every run prints them as ``model: lanes met by a
flush holding 0, 1 and 2 reports``, with the number of lanes that it could not
count.

Store count
~~~~~~~~~~~

The model counts a store when its retirement is seen on the commit port, or
when its precise fault is reported with group 0 committed or with a
``vstart`` above 0. The design counts it no later than that. The bench
acknowledges only stores that the model has counted, no earlier than the
cycle after, so every acknowledge meets a count above zero. One case sends an
acknowledge with nothing counted and no store in flight, to check that it is
ignored.

Registers
~~~~~~~~~

``ID`` and ``CONTROL`` are compared exactly. The counters are compared
against the retirements, groups and releases seen at the ports, allowing
for the events that fall between the accepted request and its response,
plus 3 core cycles either side. ``STATUS[7:0]`` must lie between the fewest
entries that the model holds in use over the same window, less two, and the
most; the unit counts an entry out a cycle before its retirement shows at the
ports, and at most two entries retire a cycle. The rest of ``STATUS`` must
lie within the range that the ports allow over the window, and ``FAULT`` must
equal a precise fault reported in it. A write takes effect no later than its response:
after a ``HOLD`` write has been answered, ``dispatch_ready`` must follow it.

Runs
----

=======================  ==========================================================================
plusargs                 what the run does
=======================  ==========================================================================
``+test=workload``       The power virus and sustained run. One 8-group instruction with two old
                         tags is dispatched every cycle (ALU, load, store). Lanes 0 to 3 report the
                         even entry and lanes 4 to 7 the odd entry in every cycle, with changing
                         entry, group, element and cause, and no fault. Release runs at two tags a
                         cycle and stores are acknowledged as soon as they are counted. The commit
                         rate is measured over 3,600 cycles after a 600-cycle start and must be
                         8.0. The run lasts about 4.7 us.
``+test=long``           64-group instructions with all lanes on one entry, filling all 128
                         entries. The commit rate over 2,048 cycles must be 8.0. Then 33 to 64
                         groups with random lanes, delays, gaps, every tag count and class, and 57
                         to 64 groups with faults.
``+test=short``          1 to 4 groups at one dispatch a cycle, then six bursts of 49 entries
                         behind a stalled head. Each burst must retire two entries in every cycle,
                         with at most two cycles of one.
``+test=random``         Three phases of random traffic: classes 0 to 7, 0 to 64 groups, 0 to 8
                         tags, random report order and delays, lane gaps, faults, late acknowledges
                         and random ring reads.
``+test=conflict``       Eight lanes on eight entries in one cycle, eight lanes on eight even
                         entries, two faulting reports in one cycle (two entries, and one entry),
                         the first two reports of a new entry in consecutive cycles inside and
                         beyond the window, idle lanes whose fields show a clean report of the
                         head's one missing group (each group 0 to 63, even and odd heads), and
                         random traffic with every report at once.
``+test=fault``          Faults at the head and behind it, dispatch into the faulting entry after
                         the flush, a fault in each group 1 to 7 of the entry after the head with
                         both ready in one cycle, the lowest faulting group in either report
                         order, two faulting groups in every entry number in both orders, a flush
                         while older tags are still owed, reports and dispatch in the flush cycle,
                         random traffic with frequent faults, flushes into lanes holding 0, 1 and 2
                         reports, three or four faulting groups in every entry number, and two
                         faulting groups of one entry in one cycle on every ordered pair of lanes.
``+test=fence``          Acknowledge in the cycle a fence reaches the head, a fault and flush
                         between a committed store and a fence, stores with no groups, a fence with
                         no groups ahead of a store, the store count limit with 70 stores, stores
                         faulting in group 0 above and at element 0 and in group 2, ordered stores,
                         an acknowledge with the count at zero, and random store and fence traffic.
``+test=ring``           Every register after reset, unknown numbers, writes to read-only
                         registers, ``CONTROL`` bits, ``HOLD`` alone and during traffic, counters
                         before and after a wrap, ``STATUS`` and ``FAULT`` with entries held and a
                         fault reported, and random reads during traffic.
``+test=window``         One report that makes a whole window (``WINDOW_DEPTH`` entries) releasable, an even and an
                         odd entry finished in one cycle behind a backlog of tags (both bounds are
                         required to be measured), 300 single instructions into an empty unit,
                         bursts of short multi-tag entries after a head stall, each group from 0 to
                         39 as the only missing report of an entry with up to four more groups
                         (over every entry number), release running ahead of commit with one last
                         report a cycle behind a 64-group head (all eight bounds are required to be
                         measured), reports arriving while entries are read into the window, a
                         report to an entry beyond the window, and a dispatch in each of 16 cycles
                         around the report that makes three entries releasable at once. Then the
                         lap phase (Head one lap ahead of the release pointer), which
                         ``+test=lap`` runs alone.
``+test=reset_core``     Core reset alone in mid-traffic (four at 30 ns, one at 61 ns), while a
                         precise fault is reported, in each of 14 cycles after a faulting report
                         (``FAULT`` must then read 0), and in every core cycle of a ring transfer.
                         A dispatch and a ring read are offered through every reset and are taken
                         in the first cycle after it.
``+test=reset_ring``     Ring reset alone in mid-traffic (at 20 ns), then at two points of every ring cycle of
                         a transfer, with the next ring request offered through the reset.
``+test=reset_both``     Both resets together for 30 ns at eight random points of random traffic,
                         four of them with a precise fault reported, and at eight points of a ring
                         transfer.
=======================  ==========================================================================

Every run asserts the release bound where it applies and checks everything in
the table above. ``+test=reset_ring`` has no report that meets the conditions
of the bound, so it prints no bound figure.

Figures
-------

Measured with Verilator 5.046 on the RTL of the current checkout:

====================================  ========  =========================
figure                                value     required
====================================  ========  =========================
``commit_groups_per_cycle``           8.000     at least 8.0
``report_to_release_cycles``          5         at most 7, in every run
``long_groups_per_cycle``             8.000     at least 8.0
``short_retirements_per_cycle``       1.960     two a cycle in each burst
====================================  ========  =========================

The twelve runs take 5 to 8 s of wall time together on the RTL in your own
Verilator build. In the sign-off's bench check (``signoff run
signoff/vrob.toml --only design,bench``) on the RTL of the current checkout
they took 29.0 s of simulation, of which ``+test=fault`` took 4.9 s. The lane
pair phase adds about 7,600 core cycles to ``+test=fault``, which ends at 38.1
us instead of 30.5 us. The sign-off's gate-level check passed all twelve runs
on the synthesized netlist from three random starts and from all ones, on the
bench without the lane pair phase. The bench with that phase has not been run
on a netlist, and the final netlist was not run, because no routed database
was built with this bench.

Mutants
-------

The sign-off mutation check draws 50 mutants from the RTL and runs the twelve
runs on each. On the RTL of release 1.0, 48 were caught and two survived (the
first two below), and the third was proved harmless and replaced when its
proof finished within the time limit. The clock gates added for release 1.1
move the draw. On that RTL, the check run with ``--only coverage,mutants``
caught 47, replaced three that a proof showed to change no output (two gate
enables stuck at 1 and one test enable inverted), and left all three below as
survivors. None of the three changes an output under the inputs that the
specification allows, so no test can catch them:

=============================  ====================================  ==============================================
place                          change                                reason
=============================  ====================================  ==============================================
``rtl/vrob_precise.v``,        ``stop_seen`` is set instead of       The commit unit clears its stop flag at the
line 47                        cleared by a core reset or a flush    same edge, and a flush never lasts two cycles,
                                                                     so ``stop_seen`` is cleared again before the
                                                                     stop flag can rise.
``rtl/vrob_precise.v``,        ``fault_capture`` is not cleared by   It can differ only in the second cycle of a
line 69                        the core reset                        core reset, and ``FAULT`` is cleared by that
                                                                     reset too. Only a core reset shorter than the
                                                                     specification's minimum would show it.
``rtl/vrob_release.v``,        bit 5 of the drain distance from the  Release never runs more than the window depth
line 206                       head is cleared when release steps    ahead of the head, so that bit is set only
                               over one entry                        while the distance is negative, and bit 7
                                                                     keeps it negative. The releasable decision
                                                                     does not change.
=============================  ====================================  ==============================================

The lane buffer of the 1.0 GHz grade added two survivors on the bench of
release 1.1. With the default draw, the clock inverted at the second row's
gate (``link[*].buffer/behind_gate``) survived, because every input was
driven 0.1 ns after the rising edge and the row, loading at the falling edge,
took the same values. With ``--seed 2``, ``flush`` stuck at 0 in the ready
flop survived, because no run checked ``lane_ready`` in the cycles after a
flush. The additions below catch both.

Additions for the 1.0 GHz grade
-------------------------------

The bench keeps every run, stimulus and check of release 1.1 and adds the
following. The three phases of ``+test=fault`` come after its random traffic,
in the order of the table, so the traffic before them is drawn as before.

=========================  =============================  ====================================================
addition                   runs                           what it checks
=========================  =============================  ====================================================
lane ready model           every run                      ``lane_ready`` of every lane in every cycle against
                                                          the reports that the lane can hold (Lane ready)
input delays               every run                      each input reaches its pin at its budget after the
                                                          rising edge (Timing of a cycle)
reset edge check           every run                      no reset pin changes within 30 ps of a rising edge
                                                          of either clock
flush into held lanes      ``+test=fault``                eight flushes while lanes 0 to 5 stall on six
                                                          entries, lane 6 sends one report and lane 7 none.
                                                          The run fails unless flushes meet lanes holding 0,
                                                          1 and 2 reports, and it prints how often
faults in every entry      ``+test=fault``                six passes over all 128 entry numbers with three or
                                                          four faulting groups each, checked at ``vstart``
                                                          and cause
faults on every lane pair  ``+test=fault``                two faulting groups of one 8-group entry reach the
                                                          lanes in one cycle, with the six clean groups on
                                                          the other lanes. Every ordered pair of lanes
                                                          (56) carries the lower group on its first lane,
                                                          in eight consecutive cycle phases, so that each
                                                          lane both wins and loses the fault pick. An entry
                                                          with no groups goes ahead of each case, so the
                                                          entry number moves on
=========================  =============================  ====================================================

The fault sequences of the faults in every entry are 15, 10, 13, 12, then 54,
52, 53, then 54, 59, 55, then 35, 32, 33, then 41, 44, 37, and last 30
followed by 20 and 12 in one cycle on two lanes, so that the VROB chooses
their order. The lowest group comes first, in the middle and last. Three
faults are needed because the record is written from the coalescer's compare,
while an entry's own compare only sets the group that later faults are
compared with. A wrong compare in one entry therefore shows only at the third
fault of that entry. Every bit of both sides of the compare, stuck at 0, stuck
at 1 or inverted, changes the reported fault for at least one sequence, with
two kinds of exception. The constant top bit of the new group stuck at 0
changes nothing. Bit 0 of either side, bit 1 of the new group stuck at 0 and
bit 1 of the lowest group stuck at 1 change the compare only for equal or
adjacent groups, and since no group lies between two adjacent ones, no later
fault can show the difference.

Each addition was seen to fail on the fault that it targets and to pass on
the RTL of the current checkout and on the RTL with the per-entry compare and
the commit point copies:

=============================================  ==========================================================
fault                                          result
=============================================  ==========================================================
``flush`` removed from the ready flop of       9 of 12 runs fail, for example ``+test=fault`` with
``vrob_lane_buffer`` (every lane)              ``lane_ready[0] low two cycles after scalar_flush``. The
                                               sign-off's ``--seed 2`` draw is caught by ``+test=fence``
``clk`` inverted at ``behind_gate`` (every     10 of 12 runs fail, for example ``+test=long`` with a tag
lane)                                          that no entry is owed. With the release 1.1 drive times
                                               all 12 pass. The sign-off's default draw (``link[2]``) is
                                               caught by ``+test=fence``
bit 4 of the new group stuck at 1 in one       ``+test=fault`` fails for each of the 128 entries, from
entry's compare, for each entry in turn        the faults in every entry. The bench of release 1.1
                                               passes for entries 0, 1, 63, 64, 124 and 127
every bit of both sides stuck or inverted      ``+test=fault`` fails for every fault except those named
in entries 0, 8, 16 up to 120, 124 and 127     above
the first reset release moved onto a core      ``reset pin changed within 0.030 ns of a clock edge``
clock edge
ready flop without ``behind_valid``            ``lane_ready[0] high with two reports held``
ready flop low after any offered report        ``lane_ready[7] low with no report held``
ready flop held low after the first stall      ``lane_ready[0] low for 18 cycles``, seen with the error
                                               limit raised, since the check of release 1.1 stops the
                                               run first
flush phase without its reports                ``no flush met a lane holding exactly 1 reports``, and
                                               the same for 2
lane 2 takes a faulting report that lost the   ``+test=fault`` fails in the lane pair phase, once the
fault pick (line 129 of                        lower group is on lane 2, with
``rtl/vrob_coalesce.v``)                       ``fault of head entry 99 not reported within 65 cycles``.
                                               The other 11 runs pass, and so does ``+test=fault``
                                               without the phase
=============================================  ==========================================================

To repeat a hand-made fault, copy ``rtl`` to a scratch folder, change the
line there and build as in Running one run with the scratch folder in place
of ``rtl``. For example, ``flush |`` is removed from the ``ready`` assignment
of ``vrob_lane_buffer.v``, or ``.clk (clk)`` of ``behind_gate`` becomes
``.clk (~clk)``. For the compare, the per-entry compare in ``vrob_alloc.v``
is given an operand that ORs ``6'd16`` into ``lowest_write_group`` when
``entry`` equals a value read with ``$value$plusargs``, so that one build
serves every entry. For the fault pick, ``| (lane == 2)`` is added inside the
parentheses of the ``report_take`` assignment in ``vrob_coalesce.v``, and the
run is ``build/tb/obj/Vvrob_tb +test=fault +period_ns=1.000``.

The sign-off's mutation check on this bench, with the faults on every lane
pair, and the RTL of the current checkout, which has the per-entry compare
and the commit point copies (``signoff run signoff/vrob.toml --only
design,coverage,mutants -j 3``, with ``--seed 2`` and ``--seed 3`` for the
other draws), gave these results. Proved mutants are replaced and not
counted:

=============  ==============  ==============  ==========================================================
draw           all modules     control logic   survivors
=============  ==============  ==============  ==========================================================
default        29 of 30        18 of 20        the three of release 1.1 above, now at lines 48 and
                                               70 of ``rtl/vrob_precise.v`` and line 206 of
                                               ``rtl/vrob_release.v``
``--seed 2``   28 of 30        20 of 20        clock inverted at the write clock of ``payload_low``
                                               (``rtl/vrob_sram_128x64.v``, line 14), reset value of
                                               entry 4's fresh flag inverted (``rtl/vrob_alloc.v``,
                                               line 256)
``--seed 3``   28 of 30        20 of 20        clock inverted at the read clock of ``payload_low``,
                                               ``ring_reset_sync.first`` stuck at 0
                                               (``rtl/vrob_sync.v``, line 16)
=============  ==============  ==============  ==========================================================

The three draws were run again on the bench with the lap phase and the RTL
with the allocator's older pointer mended (commit 9363265): the same fractions
and survivors, with the fresh flag's line moved to 256. No draw took a mutant
in the changed line.

The two former survivors were caught by ``+test=fence`` in their draws. The
per-entry compare was drawn five times (entries 11, 71, 103 and 124 twice)
and every one was caught by ``+test=fault``. The point copies and the next
point that feeds them in ``rtl/vrob_commit.v`` were drawn four times and caught by
``+test=short`` and ``+test=workload``. No survivor lies in the per-entry
compare or in the point copies.

The default and ``--seed 2`` draws give the same fractions and survivors as
before the lane pair phase was added. The ``--seed 3`` draw takes the same
mutants as before. Without the lane pair phase, a third mutant survived in it,
with which lane 2 takes a faulting report that lost the fault pick
(``rtl/vrob_coalesce.v``, line 129). The report then leaves the lane buffer
without being recorded. When it carries the lower of two faulting groups,
commit waits for a group that never becomes done. The bench without the phase
sends lane 2 a fault together with another one in 33 cycles, 32 of them in the
last pass of the faults in every entry and one in the random traffic of
``+test=conflict``. A probe in a scratch copy of the RTL showed that lane 2
wins the pick in all of them. In the faults in every entry, each pairing of
lanes meets the rotating lane priority at the same phase in every round. The
lane pair phase sweeps all eight phases for every ordered pair of lanes. The
sign-off's ``--seed 3`` draw now catches the mutant with ``+test=fault`` and
the same error as the hand-made copy.

Head one lap ahead of the release pointer
-----------------------------------------

The lap phase at the end of ``+test=window`` fills the unit through the
release pointer, so that the head can stand exactly 128 entries ahead of it
while the entry at the tail still owes old tags. The entry is then not free,
``dispatch_ready`` must stay low, and ``STATUS[7:0]`` must read 128. Every
instruction is an ALU instruction whose eight old tags all carry the value
2 x entry + (use of the entry mod 2), so that a tag lost or returned twice
shows as a value that no entry is owed. All its traffic is scripted and
nothing is flushed, so the n-th instruction goes to entry n mod 128.

#. 400 instructions with one group and eight old tags, one offered in every
   cycle and each reported in the cycle after its acceptance. Tag 0 goes out
   through the reserved slot and the other seven through the release pointer
   at two a cycle, so the pointer falls behind and the tail waits on the
   entry that it serves.
#. 108 bursts: 2 to 10 instructions whose reports are held, each followed by
   24 with unheld reports. The held reports, each on its own lane, go 0 to 3
   cycles after the last, the second last or the third last held instruction
   is accepted, and any held instruction accepted later is reported in the
   cycle after its acceptance. As the burst retires, its tag 0s take both
   release slots, the pointer stands still, and the head catches up with the
   tail. The run fails unless the model sees every entry in use and none in
   flight in at least one cycle of the bursts.
#. 1,500 instructions with 0 or 1 group and 7 or 8 old tags, one offered in
   every cycle.

On the RTL of the current checkout the bursts reach that state in 21 cycles
and ``+test=window`` passes; the mixed traffic of step 3 reaches it in none,
so in this draw it adds traffic of that kind and no case of the state. With
the allocator's older pointer taken by the sign of ``head - drain`` alone, as
in releases 1.0 and 1.1, ``+test=window`` fails in the bursts with
``dispatch_ready high while entry 79 is still in use (retired, 1 of 8 tags
owed ...)`` and then ``release slot 0 returns tag 9f, which no entry is
owed``, while the other 11 runs pass. The sign-off plants that line as a
fault (``tests/faults/alloc_head_lead_128.patch``) and requires the bench to
fail on it. The lower bound of ``STATUS[7:0]`` was the number of entries in
flight before this phase was added; with ``occupancy`` set to half the
entries in use, ``+test=lap`` now fails with ``STATUS entries in use 62,
expected 116 to 128``; under the old bound (one entry or none in flight)
that reading would have passed.

Not driven: the same state reached after a flush while the unit is full
through the release pointer, and window depths other than 4.

Running one run
---------------

From the repository root, build the bench with the RTL and a simulation model
of the kit's clock-gate cell ``ICGx1_ASAP7_75t_L`` (sign-off brings its own,
so the repository keeps none), then run it with the same plusargs as the
sign-off:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module vrob_tb \
       tb/*.sv rtl/*.v rtl/macros/*.v ICG_MODEL.v -Mdir build/tb/obj
   build/tb/obj/Vvrob_tb +test=fence +period_ns=1.000

The last line is ``BENCH PASS`` or ``BENCH FAIL``. To follow the model, add
``+trace_from=N +trace_to=M``, which prints every dispatch, report,
retirement, release, fault and flush between those core cycles.

Tolerances
----------

Where the specification states no number, the bench uses the weakest check
that it supports:

===============================================  ===================================
case                                             bench
===============================================  ===================================
``dispatch_ready``, ``lane_ready`` low after     from 3 core cycles after the fall
``core_rst_n`` falls
``ring_req_ready`` low during a core reset       from 3 core and 4 ring cycles after
                                                 the fall
error response for a request hit by a core       required for responses later than 3
reset                                            core and 4 ring cycles after the fall
response during a ring reset                     accepted up to 3 ring cycles after
                                                 the fall
effect of a write dropped by a ring reset        either value, until read or rewritten
``dispatch_ready`` after an entry is freed       within 9 cycles
entries in use in ``STATUS``                     between the entries in flight and the
                                                 entries not yet free
register values                                  3 core cycles either side of the
                                                 request
acknowledge of a store                           not before the cycle after the store
                                                 is seen counted
===============================================  ===================================

What is not checked
-------------------

Commit, fault report and release latency are not bounded beyond the release
bound and the watchdogs above, and the order of tags within the release port
is free. The bench does not check an ordered store with no groups against the
store count, because the specification does not say whether it waits. The
reserved bits of ``STATUS`` and ``FAULT`` and ``scan_out`` are not read,
since ``scan_out`` differs between RTL and netlist. Output fields other than
the scalar fields are not judged while their valid bit is low. Protocol errors
of the senders (a second report of a group, a report of a discarded entry after
the flush) are never driven, so the behaviour that the specification leaves
undefined is not exercised.
